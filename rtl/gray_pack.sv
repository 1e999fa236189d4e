// Gray packer: writes the levels of the four swept rows straight into the
// output queue, one 64-bit word per row and word column, and sends the words
// of a column in row order. The queue holds two such groups of four words. The
// sweep is given pack_ready only while a whole group still fits beside every
// group it has already started, and a group is counted from its first pixel.
module gray_pack (
  input  logic        clk,
  input  logic        rst,

  // pack_ready: room for the next four words, so the sweep may deliver
  // 16 more pixels to each row
  input  logic        px_valid,
  output logic        pack_ready,

  input  logic [3:0]  lvl_valid,
  input  logic [15:0] lvl,

  output logic        gray_valid,
  input  logic        gray_ready,
  output logic [63:0] gray_data,
  output logic        gray_last,
  output logic        tile_sent,
  output logic        empty
);

  localparam int SLOTS = 2;
  localparam int WORDS = 4 * SLOTS;

  logic [3:0]  pixel_count;
  logic        reserve;
  logic [3:0]  committed;

  logic [3:0]  level_count [4];
  logic        row_slot [4];
  logic [3:0]  slot_done [SLOTS];
  logic [63:0] storage [SLOTS][4];

  logic        write_slot;
  logic        push;
  logic [3:0]  stored;
  logic        read_slot;
  logic [1:0]  read_row;
  logic        pop;
  logic [7:0]  word_count;

  // group reservation on the first pixel of row 0
  assign reserve = px_valid & (pixel_count == 4'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      pixel_count <= 4'd0;
    end else if (px_valid) begin
      pixel_count <= pixel_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      committed <= 4'd0;
    end else begin
      committed <= committed + (reserve ? 4'd4 : 4'd0) - {3'b000, pop};
    end
  end

  assign pack_ready = committed <= 4'(WORDS - 4);

  // Levels go straight into their word. The slot is free by then because
  // its group was reserved only after the older group on it had left.
  for (genvar j = 0; j < 4; j++) begin : g_row
    always_ff @(posedge clk) begin
      if (rst) begin
        level_count[j] <= 4'd0;
        row_slot[j] <= 1'b0;
      end else if (lvl_valid[j]) begin
        level_count[j] <= level_count[j] + 4'd1;
        if (level_count[j] == 4'd15) begin
          row_slot[j] <= ~row_slot[j];
        end
      end
    end

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      for (genvar q = 0; q < 16; q++) begin : g_level
        always_ff @(posedge clk) begin
          if (lvl_valid[j] && row_slot[j] == 1'(s) && level_count[j] == 4'(q)) begin
            storage[s][j][4*q+:4] <= lvl[4*j+:4];
          end
        end
      end
    end
  end

  // a slot is complete once all four rows have their 16th level in it
  for (genvar s = 0; s < SLOTS; s++) begin : g_done
    always_ff @(posedge clk) begin
      if (rst) begin
        slot_done[s] <= 4'd0;
      end else if (push && write_slot == 1'(s)) begin
        slot_done[s] <= 4'd0;
      end else begin
        for (int j = 0; j < 4; j++) begin
          if (lvl_valid[j] && level_count[j] == 4'd15 && row_slot[j] == 1'(s)) begin
            slot_done[s][j] <= 1'b1;
          end
        end
      end
    end
  end

  assign push = slot_done[write_slot] == 4'hf;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
    end else if (push) begin
      write_slot <= ~write_slot;
    end
  end

  // output register
  assign pop = (stored != 4'd0) & (~gray_valid | gray_ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      stored <= 4'd0;
    end else begin
      stored <= stored + (push ? 4'd4 : 4'd0) - {3'b000, pop};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_slot <= 1'b0;
      read_row <= 2'd0;
      word_count <= 8'd0;
    end else if (pop) begin
      read_row <= read_row + 2'd1;
      word_count <= word_count + 8'd1;
      if (read_row == 2'd3) begin
        read_slot <= ~read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gray_valid <= 1'b0;
    end else if (pop) begin
      gray_valid <= 1'b1;
    end else if (gray_ready) begin
      gray_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      gray_data <= storage[read_slot][read_row];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      gray_last <= 1'b0;
    end else if (pop) begin
      gray_last <= word_count == 8'd255;
    end
  end

  // A group counts from its first pixel until its last word has left, so no
  // pixel is left in the quantizers either when nothing is committed.
  assign empty = (committed == 4'd0) & ~gray_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_sent <= 1'b0;
    end else begin
      tile_sent <= gray_valid & gray_ready & gray_last;
    end
  end

endmodule
