// Tile buffer read-out

module dvdec_readout (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        tile_valid,
  input  logic [18:0] tile_desc,
  output logic        tile_done,

  output logic        tb_rd_en,
  output logic [7:0]  tb_rd_addr,
  input  logic [63:0] tb_rd_data,

  output logic        out_valid,
  input  logic        out_ready,
  output logic [63:0] out_data,
  output logic [23:0] out_addr,
  output logic        out_last,

  input  logic        fs_valid,
  input  logic        fs_ready,
  input  logic        fs_last,

  output logic        seg_done,
  output logic        busy
);

  typedef enum logic [1:0] {
    IDLE  = 2'd0,
    PLACE = 2'd1,
    READ  = 2'd2,
    DRAIN = 2'd3
  } state_t;

  localparam logic FORMAT_625 = 1'b1;
  localparam int   PLACE_LATENCY = 3;
  localparam int   QUEUE_DEPTH = 4;

  logic [3:0] desc_stream;
  logic       desc_format;
  logic [3:0] desc_dseq;
  logic [4:0] desc_segment;
  logic [4:0] desc_right_edge;

  assign desc_stream = tile_desc[18:15];
  assign desc_format = tile_desc[14];
  assign desc_dseq = tile_desc[13:10];
  assign desc_segment = tile_desc[9:5];
  assign desc_right_edge = tile_desc[4:0];

  state_t state;
  logic   issue;
  logic   issue_last;
  logic   valid_1;
  logic   last_1;
  logic   valid_2;
  logic   last_2;

  // Macroblock positions of the segment
  logic [2:0] place_step;
  logic [6:0] place_x_word;
  logic [6:0] place_y_band;
  logic [6:0] mb_x_word [5];
  logic [6:0] mb_y_band [5];

  // The right-edge flags come with the descriptor
  /* verilator lint_off PINCONNECTEMPTY */
  dvdec_mb_place place (
    .clk        (clk),
    .rst_n      (rst_n),
    .format     (desc_format),
    .dseq       (desc_dseq),
    .segment    (desc_segment),
    .macroblock (place_step),
    .x_word     (place_x_word),
    .y_band     (place_y_band),
    .right_edge ()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int m = 0; m < 5; m++) begin
        mb_x_word[m] <= '0;
        mb_y_band[m] <= '0;
      end
    end else if (state == PLACE && place_step >= 3'(PLACE_LATENCY)) begin
      mb_x_word[place_step - 3'(PLACE_LATENCY)] <= place_x_word;
      mb_y_band[place_step - 3'(PLACE_LATENCY)] <= place_y_band;
    end
  end

  // Read sequence
  logic [7:0] index;
  logic [2:0] macroblock;
  logic [2:0] block;
  logic [2:0] row;
  logic       lower_half;
  logic [2:0] edge_macroblock;
  logic       has_edge;

  always_comb begin
    edge_macroblock = 3'd4;
    for (int m = 3; m >= 0; m--) begin
      if (desc_right_edge[m]) begin
        edge_macroblock = 3'(m);
      end
    end
  end

  assign has_edge = desc_right_edge != 5'd0;
  assign issue_last = has_edge ? index == 8'd255 : index == 8'd239;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= IDLE;
      place_step <= '0;
    end else begin
      case (state)
        IDLE: begin
          place_step <= '0;
          if (tile_valid) begin
            state <= PLACE;
          end
        end
        PLACE: begin
          place_step <= place_step + 3'd1;
          if (place_step == 3'd4 + 3'(PLACE_LATENCY)) begin
            state <= READ;
          end
        end
        READ: begin
          if (issue && issue_last) begin
            state <= DRAIN;
          end
        end
        default: begin
          if (valid_2 && last_2) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  // Step through the tile words, then the lower chrominance halves
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index <= '0;
      macroblock <= '0;
      block <= '0;
      row <= '0;
      lower_half <= 1'b0;
    end else if (state != READ) begin
      index <= '0;
      macroblock <= '0;
      block <= '0;
      row <= '0;
      lower_half <= 1'b0;
    end else if (issue) begin
      index <= index + 8'd1;
      row <= row + 3'd1;
      if (row == 3'd7) begin
        if (index == 8'd239) begin
          macroblock <= edge_macroblock;
          block <= 3'd4;
          lower_half <= 1'b1;
        end else if (block == 3'd5) begin
          macroblock <= macroblock + 3'd1;
          block <= 3'd0;
        end else begin
          block <= block + 3'd1;
        end
      end
    end
  end

  assign tb_rd_en = issue;
  assign tb_rd_addr = index;

  // Stage 1: macroblock position of the word
  logic       edge_1;
  logic       lower_1;
  logic [2:0] block_1;
  logic [2:0] row_1;
  logic [6:0] x_word_1;
  logic [6:0] y_band_1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
      last_1 <= 1'b0;
      edge_1 <= 1'b0;
      lower_1 <= 1'b0;
      block_1 <= '0;
      row_1 <= '0;
      x_word_1 <= '0;
      y_band_1 <= '0;
    end else begin
      valid_1 <= issue;
      if (issue) begin
        last_1 <= issue_last;
        edge_1 <= desc_right_edge[macroblock];
        lower_1 <= lower_half;
        block_1 <= block;
        row_1 <= row;
        x_word_1 <= mb_x_word[macroblock];
        y_band_1 <= mb_y_band[macroblock];
      end
    end
  end

  // Frame store offset of the word
  // A 16x16 macroblock places Y2 and Y3 eight lines down, and a right-edge
  // chrominance word of the lower half goes eight lines down as well.
  logic        luma;
  logic        square;
  logic [6:0]  luma_x_word;
  logic [6:0]  luma_band;
  logic [5:0]  chroma_x_word;
  logic [6:0]  chroma_band;
  logic [19:0] offset;

  assign luma = block_1 < 3'd4;
  assign square = desc_format == FORMAT_625 || edge_1;

  always_comb begin
    if (square) begin
      luma_x_word = x_word_1 + {6'd0, block_1[0]};
      luma_band = y_band_1 + {6'd0, block_1[1]};
    end else begin
      luma_x_word = x_word_1 + {5'd0, block_1[1:0]};
      luma_band = y_band_1;
    end
    if (desc_format == FORMAT_625) begin
      chroma_x_word = x_word_1[6:1];
      chroma_band = {1'b0, y_band_1[6:1]};
    end else begin
      chroma_x_word = {1'b0, x_word_1[6:2]};
      chroma_band = y_band_1 + {6'd0, lower_1};
    end
    if (luma) begin
      offset = {3'b000, luma_band, row_1, luma_x_word};
    end else begin
      offset = {3'b001, block_1[0], chroma_band, row_1, chroma_x_word};
    end
  end

  // Stage 2: address beside the read data
  logic [23:0] addr_2;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
      last_2 <= 1'b0;
      addr_2 <= '0;
    end else begin
      valid_2 <= valid_1;
      if (valid_1) begin
        last_2 <= last_1;
        addr_2 <= {desc_stream, offset};
      end
    end
  end

  // Release the half in the cycle its last word is read back
  assign tile_done = valid_2 & last_2;

  // Output queue
  // A read is issued only when its word will find room in the queue, counting
  // the words still in flight. The decision is registered a cycle ahead and
  // ignores the pops of the issuing cycle, so one more entry keeps one read
  // a cycle.
  logic [63:0] queue_data [QUEUE_DEPTH];
  logic [23:0] queue_addr [QUEUE_DEPTH];
  logic        queue_last [QUEUE_DEPTH];
  logic [1:0]  queue_head;
  logic [1:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        pop;
  logic        reading_next;
  logic [2:0]  committed_next;

  assign pop = out_valid & out_ready;
  assign reading_next = (state == PLACE && place_step == 3'd4 + 3'(PLACE_LATENCY))
                      || (state == READ && !(issue && issue_last));
  assign committed_next = queue_count + {2'b00, valid_2} - {2'b00, pop} + {2'b00, issue} + {2'b00, valid_1};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue <= 1'b0;
    end else begin
      issue <= reading_next && committed_next < 3'(QUEUE_DEPTH);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
        queue_data[entry] <= '0;
        queue_addr[entry] <= '0;
        queue_last[entry] <= 1'b0;
      end
      queue_head <= '0;
      queue_tail <= '0;
      queue_count <= '0;
    end else begin
      if (valid_2) begin
        queue_data[queue_tail] <= tb_rd_data;
        queue_addr[queue_tail] <= addr_2;
        queue_last[queue_tail] <= last_2;
        queue_tail <= queue_tail + 2'd1;
      end
      if (pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b00, valid_2} - {2'b00, pop};
    end
  end

  assign out_valid = queue_count != 3'd0;
  assign out_data = queue_data[queue_head];
  assign out_addr = queue_addr[queue_head];
  assign out_last = queue_last[queue_head];

  // Count the segment when its last word is taken on fs_
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seg_done <= 1'b0;
    end else begin
      seg_done <= fs_valid & fs_ready & fs_last;
    end
  end

  // Stay busy until the output buffer behind the queue is empty
  assign busy = state != IDLE || queue_count != 3'd0 || fs_valid;

endmodule
