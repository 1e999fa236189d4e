// Activity window of the workload run: the first record of tile 2 to the first of the last tile
`timescale 1ns/1ps

module unit_power_window;

  import "DPI-C" function void unit_power_window_mark(input int open);

  bit opened = 1'b0;
  bit closed = 1'b0;

  // The bench sets a tile's time once its first record is taken, half a
  // cycle after the clock edge, so the window is marked on the next falling
  // edge and is late by at most that half cycle.
  always @(negedge drumlin_tb.clk) begin
    if (!opened && drumlin_tb.first_acc_ns[2] != 0.0) begin
      opened = 1'b1;
      $display("WINDOW open %0.3f ns, tile 2 at %0.3f ns", $realtime, drumlin_tb.first_acc_ns[2]);
      unit_power_window_mark(1);
    end
    if (opened && !closed && drumlin_tb.n_tiles > 3 && drumlin_tb.first_acc_ns[drumlin_tb.n_tiles - 1] != 0.0) begin
      closed = 1'b1;
      $display("WINDOW close %0.3f ns, tile %0d at %0.3f ns", $realtime, drumlin_tb.n_tiles - 1,
               drumlin_tb.first_acc_ns[drumlin_tb.n_tiles - 1]);
      unit_power_window_mark(0);
    end
  end

endmodule
