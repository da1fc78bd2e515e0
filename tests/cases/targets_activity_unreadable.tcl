set "::so::activity(g_lane\[0\].u_lane.u_weight_bank.u_gate.u_icg.ENA)" {3.57991e+06 0.950823}
set "::so::activity(g_lane\[0\].u_lane.u_weight_bank.u_gate.u_icg.GCLK)" {2.37692e+09}
