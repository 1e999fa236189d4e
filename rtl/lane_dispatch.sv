// Lane dispatch: hands set-up edges to free lanes and closes tiles
//
// A lane that asks for an edge loads it straight from the setup output
// register, so it walks on without a gap. A tile is done once its end has
// passed and no lane, crossbar queue or bank pipeline holds an update of its
// set. Tiles alternate sets, so tile_done keeps their order.
module lane_dispatch
  import drumlin_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // setup output register
  input  logic                   setup_valid,
  input  logic                   setup_edge,
  input  logic                   setup_tile_end,
  input  logic                   setup_set,
  output logic                   setup_taken,

  // lanes
  input  logic [LANES-1:0]       lane_request,
  output logic [LANES-1:0]       lane_load,
  input  logic [LANES-1:0][1:0]  lane_busy,

  // tile end barrier
  input  logic [1:0]             set_inflight,
  output logic                   tile_done,
  output logic                   tile_done_set,

  output logic                   empty
);

  // Round-robin grant

  logic [LANES-1:0] pointer;
  logic [LANES-1:0] grant;
  logic             any_request;

  always_comb begin
    grant = '0;
    for (int offset = LANES - 1; offset >= 0; offset--) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (pointer[lane]) begin
          if (lane_request[(lane + offset) % LANES]) begin
            grant = '0;
            grant[(lane + offset) % LANES] = 1'b1;
          end
        end
      end
    end
  end

  assign any_request = |lane_request;
  assign setup_taken = setup_valid & (~setup_edge | any_request);
  assign lane_load = (setup_valid & setup_edge) ? grant : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer <= LANES'(1);
    end else if (setup_valid & setup_edge & any_request) begin
      pointer <= {grant[LANES-2:0], grant[LANES-1]};
    end
  end

  // Tile end barrier

  logic [1:0] ending;
  logic       next_set;
  logic [1:0] set_busy;
  logic       close;

  always_comb begin
    set_busy = set_inflight;
    for (int lane = 0; lane < LANES; lane++) begin
      set_busy = set_busy | lane_busy[lane];
    end
  end

  assign close = ending[next_set] & ~set_busy[next_set];

  always_ff @(posedge clk) begin
    if (rst) begin
      ending <= 2'b00;
      next_set <= 1'b0;
      tile_done <= 1'b0;
      tile_done_set <= 1'b0;
    end else begin
      tile_done <= close;
      if (close) begin
        tile_done_set <= next_set;
        next_set <= ~next_set;
      end
      for (int set = 0; set < 2; set++) begin
        if (setup_taken & setup_tile_end & (setup_set == set[0])) begin
          ending[set] <= 1'b1;
        end else if (close & (next_set == set[0])) begin
          ending[set] <= 1'b0;
        end
      end
    end
  end

  always_comb begin
    empty = (ending == 2'b00) & ~tile_done;
    for (int lane = 0; lane < LANES; lane++) begin
      empty = empty & (lane_busy[lane] == 2'b00);
    end
  end

endmodule
