// Sweep of finished tile sets. For each row group and word column all four
// banks are read in one read phase, one row each, and the bank engines write
// zero back. The four words are then handed out one pixel a cycle to the four
// row quantizers while the next column is read, so one set takes 1,024 cycles.
// Sets are swept in tile order. The next set's first column is read in the
// slot of the last column, which reads nothing, so back-to-back tiles follow
// each other every 1,024 cycles. Each pixel carries its set to the quantizers,
// and a set is free again once its last pixel has taken the set's thresholds.
module tile_sweep (
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  // tile start from edge setup
  input  logic                tile_start,
  input  logic                tile_set,
  input  logic [239:0]        tile_thresholds,
  output logic [1:0]          set_free,

  // tile end from dispatch, every update of the tile written
  input  logic                tile_done,
  input  logic                tile_done_set,

  // bank engines
  output logic                sw_valid,
  output logic                sw_set,
  output logic [3:0][7:0]     sw_addr,
  input  logic [3:0][127:0]   sw_rdata,
  output logic [1:0]          sweep_owns,

  // row quantizers, row 4g+j on index j
  output logic                px_valid,
  output logic                px_row_start,
  output logic [3:0][15:0]    px_cover,
  output logic [3:0][15:0]    px_area,
  output logic [239:0]        thresholds,

  // pack_ready is sampled only when a chunk of 16 pixels per row is about to
  // start (x = 0, 16, 32, 48). When it is high, all 16 pixels of every row of
  // the chunk are delivered in the next 16 cycles without another look at it,
  // so gray_pack raises it only with room for four more words beyond every
  // pixel it has been sent. When it is low, no pixel is sent.
  input  logic                pack_ready,

  output logic                sweep_idle
);

  logic         phase;
  logic         gclk;
  logic         gate_enable;

  logic [1:0][239:0] set_thresholds;
  logic [1:0]   pending;
  logic         next_set;
  logic         current_set;

  logic         busy;
  logic         running;
  logic         queued;
  logic [1:0]   prime;
  logic [9:0]   position;
  logic [3:0]   column;
  logic [1:0]   pixel;
  logic         chunk_start;
  logic         advance;
  logic         start;
  logic         follow;
  logic         last_pixel;
  logic         read_next;
  logic [7:0]   read_word;
  logic         last_read;
  logic [2:0]   zero_delay;
  logic         zero_set;
  logic         px_set;
  logic         px_last;

  logic [3:0][31:0] bank_pixel;

  logic [1:0]   threshold_clk;
  logic         position_load;
  logic         position_clk;
  logic         read_clk;
  logic         pixel_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  assign gate_enable = rst | tile_start | tile_done | busy | (|pending) | px_valid | (|zero_delay);

  clock_gate u_clock_gate (
    .clk     (clk),
    .enable  (gate_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // thresholds of each set, latched at its tile start
  for (genvar s = 0; s < 2; s++) begin : g_set
    clock_gate u_threshold_gate (
      .clk     (clk),
      .enable  (tile_start & (tile_set == 1'(s))),
      .scan_en (scan_en),
      .gclk    (threshold_clk[s])
    );

    always_ff @(posedge threshold_clk[s]) begin
      set_thresholds[s] <= tile_thresholds;
    end
  end

  // thresholds of the set of the pixel entering the quantizers
  assign thresholds = set_thresholds[px_set];

  // stream position
  assign column = position[5:2];
  assign pixel = position[1:0];

  assign start = !busy && pending[next_set] && !phase;
  assign chunk_start = (pixel == 2'd0) && (column[1:0] == 2'd0);
  assign advance = running && (!chunk_start || (pack_ready && !phase));
  assign read_next = advance && (pixel == 2'd0) && (position[9:2] != 8'd255);
  assign last_read = read_next && (position[9:2] == 8'd254);
  assign last_pixel = advance && (position == 10'd1023);

  // A set that is pending when the last column begins is read in that
  // column's read slot. Its word 0 wraps from position[9:2] + 1.
  assign follow = advance && (position == 10'd1020) && pending[next_set];
  assign read_word = start ? 8'd0 : position[9:2] + 8'd1;

  // From idle, the first word column is read right at the start. Its data is
  // in the bank engines' sweep registers three cycles later, when the stream
  // begins. A following set keeps the stream running across the wrap of the
  // position and takes over as the current set there.
  always_ff @(posedge gclk) begin
    if (rst) begin
      busy <= 1'b0;
      running <= 1'b0;
      queued <= 1'b0;
      prime <= 2'd0;
      next_set <= 1'b0;
      current_set <= 1'b0;
      pending <= 2'b00;
    end else begin
      for (int s = 0; s < 2; s++) begin
        if (tile_done && (tile_done_set == 1'(s))) begin
          pending[s] <= 1'b1;
        end else if ((start || follow) && (next_set == 1'(s))) begin
          pending[s] <= 1'b0;
        end
      end
      if (start || follow) begin
        next_set <= ~next_set;
      end
      if (start) begin
        busy <= 1'b1;
        current_set <= next_set;
        prime <= 2'd3;
      end else if (prime != 2'd0) begin
        prime <= prime - 2'd1;
        running <= prime == 2'd1;
      end else if (follow) begin
        queued <= 1'b1;
      end else if (last_pixel) begin
        queued <= 1'b0;
        if (queued) begin
          current_set <= ~current_set;
        end else begin
          busy <= 1'b0;
          running <= 1'b0;
        end
      end
    end
  end

  // Reset joins the position gate's enable, so a reset is never lost. The
  // advance term needs no busy term, since running is only ever set while busy.
  assign position_load = rst | start | ((prime == 2'd0) & advance);

  clock_gate u_position_gate (
    .clk     (clk),
    .enable  (position_load),
    .scan_en (scan_en),
    .gclk    (position_clk)
  );

  always_ff @(posedge position_clk) begin
    if (rst || start) begin
      position <= 10'd0;
    end else begin
      position <= position + 10'd1;
    end
  end

  // reads of the next word column, row j from bank (j + column) mod 4
  always_ff @(posedge gclk) begin
    if (rst) begin
      sw_valid <= 1'b0;
    end else begin
      sw_valid <= start | follow | read_next;
    end
  end

  clock_gate u_read_gate (
    .clk     (clk),
    .enable  (start | follow | read_next),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    sw_set <= (start || follow) ? next_set : current_set;
    for (int b = 0; b < 4; b++) begin
      logic [1:0] row;
      row = 2'(b) - read_word[1:0];
      sw_addr[b] <= {read_word[7:4], row, read_word[3:2]};
    end
  end

  // The last zero is written three cycles after its read was sent out, and
  // the bank engines may then take updates of the set again. A new tile may
  // start on the set only once its last pixel has entered the quantizers,
  // because the tile's thresholds change at its start.
  always_ff @(posedge gclk) begin
    if (rst) begin
      zero_delay <= 3'd0;
      zero_set <= 1'b0;
      set_free <= 2'b11;
      sweep_owns <= 2'b00;
    end else begin
      zero_delay <= {zero_delay[1:0], last_read};
      if (last_read) begin
        zero_set <= current_set;
      end
      for (int s = 0; s < 2; s++) begin
        if (tile_start && (tile_set == 1'(s))) begin
          set_free[s] <= 1'b0;
        end else if (px_valid && px_last && (px_set == 1'(s))) begin
          set_free[s] <= 1'b1;
        end
        if (tile_done && (tile_done_set == 1'(s))) begin
          sweep_owns[s] <= 1'b1;
        end else if (zero_delay[2] && (zero_set == 1'(s))) begin
          sweep_owns[s] <= 1'b0;
        end
      end
    end
  end

  // pixel of each bank, then the bank of each row
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_pixel[b] = sw_rdata[b][32*pixel+:32];
    end
  end

  always_ff @(posedge gclk) begin
    if (rst) begin
      px_valid <= 1'b0;
      px_row_start <= 1'b0;
      px_last <= 1'b0;
    end else begin
      px_valid <= advance;
      px_row_start <= advance && (column == 4'd0) && (pixel == 2'd0);
      px_last <= last_pixel;
    end
  end

  clock_gate u_pixel_gate (
    .clk     (clk),
    .enable  (advance),
    .scan_en (scan_en),
    .gclk    (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    px_set <= current_set;
    for (int j = 0; j < 4; j++) begin
      logic [1:0] bank;
      bank = 2'(j) + column[1:0];
      px_cover[j] <= bank_pixel[bank][15:0];
      px_area[j] <= bank_pixel[bank][31:16];
    end
  end

  assign sweep_idle = !busy && (pending == 2'b00) && !px_valid;

  // A tile never starts on a set that is not free.
`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!rst && tile_start) begin
      assert (set_free[tile_set]);
    end
  end
`endif

endmodule
