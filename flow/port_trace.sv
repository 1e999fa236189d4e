// Transfers and level changes at the ports of the drumlin_tb run, one line each
`timescale 1ns/1ps

module port_trace;

  string  path;
  int     file;
  logic   last_ready;
  logic   last_valid;
  logic   last_reset;
  longint ring_edge;
  int     shifted;
  longint shift_start;
  logic [287:0] shift_bits;

  initial begin
    if (!$value$plusargs("port_trace=%s", path)) begin
      path = "port_trace.txt";
    end
    file = $fopen(path, "w");
    last_ready = 1'b0;
    last_valid = 1'b0;
    last_reset = 1'b0;
    ring_edge = 0;
    shifted = 0;
    shift_start = 0;
    shift_bits = '0;
  end

  // Sampled where the bench samples, so the cycle numbers are the bench's own
  always @(posedge drumlin_tb.clk) begin
    if (drumlin_tb.rst_n !== last_reset) begin
      $fdisplay(file, "X %0d %0b", drumlin_tb.cycle, drumlin_tb.rst_n);
      last_reset = drumlin_tb.rst_n;
    end
    if (drumlin_tb.edge_ready !== last_ready) begin
      $fdisplay(file, "R %0d %0b", drumlin_tb.cycle, drumlin_tb.edge_ready);
      last_ready = drumlin_tb.edge_ready;
    end
    if (drumlin_tb.gray_valid !== last_valid) begin
      $fdisplay(file, "V %0d %0b", drumlin_tb.cycle, drumlin_tb.gray_valid);
      last_valid = drumlin_tb.gray_valid;
    end
    if (drumlin_tb.rst_n && drumlin_tb.edge_valid && drumlin_tb.edge_ready) begin
      $fdisplay(file, "E %0d %h", drumlin_tb.cycle, drumlin_tb.edge_data);
    end
    if (drumlin_tb.rst_n && drumlin_tb.gray_valid && drumlin_tb.gray_ready) begin
      $fdisplay(file, "G %0d %0b %h", drumlin_tb.cycle, drumlin_tb.gray_last, drumlin_tb.gray_data);
    end
  end

  // Ring edges: update and capture, and each run of shifts as the word that left
  always @(posedge drumlin_tb.ring_clk) begin
    ring_edge++;
    if (drumlin_tb.ring_rst_n && drumlin_tb.ring_update) begin
      $fdisplay(file, "U %0d %0d", ring_edge, drumlin_tb.cycle);
    end
    if (drumlin_tb.ring_rst_n && drumlin_tb.ring_capture) begin
      $fdisplay(file, "C %0d %0d", ring_edge, drumlin_tb.cycle);
    end
    if (drumlin_tb.ring_shift && !drumlin_tb.ring_capture) begin
      if (shifted == 0) begin
        shift_start = ring_edge;
      end
      if (shifted < 288) begin
        shift_bits[shifted] = drumlin_tb.ring_out;
      end
      shifted++;
    end else if (shifted != 0) begin
      $fdisplay(file, "S %0d %0d %0d %h", shift_start, drumlin_tb.cycle, shifted, shift_bits);
      shifted = 0;
      shift_bits = '0;
    end
  end

  final begin
    $fclose(file);
  end

endmodule
