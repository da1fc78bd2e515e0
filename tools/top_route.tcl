# Global routing hook of the top (PRE_GLOBAL_ROUTE_TCL, set in flow.mk)

# No crosstalk buffering
# laypnr's repairs buffer the nets that run over or into hardened blocks against crosstalk, which
# no limit of the top asks for. At the first global route that took 12,413 buffers in 11,284 nets
# and 1.4% of the area, in a spine band that was already short of tracks. The setting stays in
# the database for the later stages.
set_signoff_parts -noise_cures 0
