// A task thread and a clocked block woken by the same clock edge. The block
// raises ready at its third edge and drives what is queued; a command thread
// waits for ready edge by edge, and the main thread queues a row when the
// command completes. With +edge_done the command thread waits for an event
// that the block triggers at its end, as the bench's tasks now wait for
// core_edge_done, and both simulators drive the row at the same edge.
module edge_order_case;
  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  int cycle = 0;
  bit ready = 1'b0;
  int queue [$];
  int requested = 0;
  int completed = 0;
  bit use_event;
  event edge_done;

  initial
    use_event = $test$plusargs("edge_done");

  initial
    forever #0.4 clk = ~clk;

  always @(posedge clk) begin
    cycle++;
    if (cycle == 3)
      ready = 1'b1;
    if (queue.size() > 0 && use_event)
      $display("row %0d driven at edge %0d (edge_done)", queue.pop_front(), cycle);
    else if (queue.size() > 0)
      $display("row %0d driven at edge %0d", queue.pop_front(), cycle);
    -> edge_done;
  end

  initial
    forever begin
      wait (requested != completed);
      do
        if (use_event)
          @(edge_done);
        else
          @(posedge clk);
      while (!ready);
      completed++;
    end

  initial begin
    requested++;
    wait (completed == requested);
    queue.push_back(7);
    repeat (4) @(posedge clk);
    $finish;
  end
endmodule
