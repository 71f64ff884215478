// Segment writer

module dvdec_seg_writer (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         in_valid,
  output logic         in_ready,
  input  logic [31:0]  in_data,
  input  logic         in_last,
  input  logic [3:0]   in_stream,

  input  logic [15:0]  format,
  input  logic         enable,

  input  logic         prod_ready,
  input  logic         prod_half,
  output logic         prod_done,
  output logic [18:0]  prod_desc,

  output logic         sb_we,
  output logic [6:0]   sb_addr,
  output logic [31:0]  sb_wdata,

  input  logic         hdr_rd_half,
  output logic [479:0] hdr_rd_bank,

  output logic         framing_error,
  output logic         id_error,
  output logic         in_sync,
  output logic         busy
);

  typedef enum logic [1:0] {
    SYNC    = 2'd0,
    IDLE    = 2'd1,
    RECV    = 2'd2,
    DISCARD = 2'd3
  } state_t;

  localparam logic [2:0] SECTION_VIDEO = 3'b100;

  state_t     state;
  logic       take;
  logic       done_pending;
  logic       half_free;

  // Word acceptance
  // A new segment waits for a free buffer half and CONTROL.enable. Both are
  // registered here because the buffer-half flags and the register block sit
  // across the floorplan and the accept fans out to the whole writer. The flag
  // is cleared for the cycle after RECV, which covers the hand-off cycle in
  // which prod_half has not flipped yet, and a half freed or an enable set in
  // the previous cycle is only used a cycle later.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      half_free <= 1'b0;
    end else begin
      half_free <= prod_ready & ~done_pending & (state != RECV) & enable;
    end
  end

  always_comb begin
    if (state == RECV || state == DISCARD) begin
      in_ready = 1'b1;
    end else begin
      in_ready = half_free;
    end
  end

  assign take = in_valid & in_ready;

  // Decode the DIF block ID of the word
  logic [2:0] id_section;
  logic [3:0] id_dseq;
  logic [7:0] id_block;
  logic       id_format;
  logic       block_starts_segment;
  logic [4:0] block_segment;
  logic       dseq_in_range;
  logic       start;

  assign id_section = in_data[31:29];
  assign id_dseq = in_data[23:20];
  assign id_block = in_data[15:8];
  assign id_format = format[in_stream];

  always_comb begin
    block_starts_segment = 1'b0;
    block_segment = '0;
    for (int segment = 0; segment < 27; segment++) begin
      if (id_block == 8'(5 * segment)) begin
        block_starts_segment = 1'b1;
        block_segment = 5'(segment);
      end
    end
  end

  assign dseq_in_range = id_format ? (id_dseq < 4'd12) : (id_dseq < 4'd10);
  assign start = id_section == SECTION_VIDEO && block_starts_segment && dseq_in_range && !in_last;

  // Position in the segment
  logic [6:0] word_index;
  logic [2:0] dif_block;
  logic [4:0] dif_word;
  logic [3:0] seg_dseq;
  logic [7:0] expected_block;
  logic       id_word;
  logic       last_word;
  logic       id_match;

  assign id_word = dif_word == 5'd0;
  assign last_word = dif_block == 3'd4 && dif_word == 5'd19;
  assign id_match = id_section == SECTION_VIDEO && id_dseq == seg_dseq && id_block == expected_block;

  // Writer state
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= SYNC;
      framing_error <= 1'b0;
      id_error <= 1'b0;
      done_pending <= 1'b0;
    end else begin
      framing_error <= 1'b0;
      id_error <= 1'b0;
      done_pending <= 1'b0;
      if (take) begin
        case (state)
          SYNC: begin
            if (start) begin
              state <= RECV;
            end else if (in_last) begin
              state <= IDLE;
            end
          end
          IDLE: begin
            if (start) begin
              state <= RECV;
            end else begin
              id_error <= 1'b1;
              if (!in_last) begin
                state <= DISCARD;
              end
            end
          end
          RECV: begin
            if (id_word && !id_match) begin
              id_error <= 1'b1;
              if (in_last) begin
                state <= IDLE;
              end else begin
                state <= DISCARD;
              end
            end else if (last_word) begin
              if (in_last) begin
                done_pending <= 1'b1;
                state <= IDLE;
              end else begin
                framing_error <= 1'b1;
                state <= DISCARD;
              end
            end else if (in_last) begin
              framing_error <= 1'b1;
              state <= IDLE;
            end
          end
          default: begin
            if (in_last) begin
              state <= IDLE;
            end
          end
        endcase
      end
    end
  end

  assign prod_done = done_pending;
  assign in_sync = state == SYNC;

  // Hold busy from word 0 until the segment is handed to stage 2
  assign busy = state == RECV || done_pending;

  // Word counters and descriptor fields
  logic       starting;
  logic [3:0] seg_stream;
  logic       seg_format;
  logic [4:0] seg_number;
  logic [4:0] seg_right_edge;

  assign starting = take && start && (state == SYNC || state == IDLE);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_index <= '0;
      dif_block <= '0;
      dif_word <= '0;
      seg_dseq <= '0;
      expected_block <= '0;
      seg_stream <= '0;
      seg_format <= 1'b0;
      seg_number <= '0;
    end else if (starting) begin
      word_index <= 7'd1;
      dif_block <= 3'd0;
      dif_word <= 5'd1;
      seg_dseq <= id_dseq;
      expected_block <= id_block + 8'd1;
      seg_stream <= in_stream;
      seg_format <= id_format;
      seg_number <= block_segment;
    end else if (take && state == RECV) begin
      word_index <= word_index + 7'd1;
      if (dif_word == 5'd19) begin
        dif_word <= 5'd0;
        dif_block <= dif_block + 3'd1;
      end else begin
        dif_word <= dif_word + 5'd1;
      end
      if (id_word) begin
        expected_block <= expected_block + 8'd1;
      end
    end
  end

  // Right-edge flags, one macroblock a cycle after the start
  // Flags in flight for an abandoned segment are dropped at the next start.
  localparam int PLACE_LATENCY = 3;

  logic       placing;
  logic [2:0] place_macroblock;
  logic       place_valid [PLACE_LATENCY];
  logic [2:0] place_tag [PLACE_LATENCY];
  logic       place_edge;

  // Only the right-edge flag is used here
  /* verilator lint_off PINCONNECTEMPTY */
  dvdec_mb_place place (
    .clk        (clk),
    .rst_n      (rst_n),
    .format     (seg_format),
    .dseq       (seg_dseq),
    .segment    (seg_number),
    .macroblock (place_macroblock),
    .x_word     (),
    .y_band     (),
    .right_edge (place_edge)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      placing <= 1'b0;
      place_macroblock <= '0;
    end else if (starting) begin
      placing <= 1'b1;
      place_macroblock <= '0;
    end else if (placing) begin
      place_macroblock <= place_macroblock + 3'd1;
      if (place_macroblock == 3'd4) begin
        placing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int stage = 0; stage < PLACE_LATENCY; stage++) begin
        place_valid[stage] <= 1'b0;
        place_tag[stage] <= '0;
      end
      seg_right_edge <= '0;
    end else begin
      place_valid[0] <= placing & ~starting;
      place_tag[0] <= place_macroblock;
      for (int stage = 1; stage < PLACE_LATENCY; stage++) begin
        place_valid[stage] <= place_valid[stage - 1] & ~starting;
        place_tag[stage] <= place_tag[stage - 1];
      end
      if (starting) begin
        seg_right_edge <= '0;
      end else if (place_valid[PLACE_LATENCY - 1]) begin
        seg_right_edge[place_tag[PLACE_LATENCY - 1]] <= place_edge;
      end
    end
  end

  assign prod_desc = {seg_stream, seg_format, seg_dseq, seg_number, seg_right_edge};

  // Segment buffer write, registered at the writer
  logic [2:0] write_block;
  logic [4:0] write_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_we <= 1'b0;
      sb_addr <= '0;
      sb_wdata <= '0;
      write_block <= '0;
      write_word <= '0;
    end else begin
      sb_we <= starting | (take & (state == RECV));
      if (take) begin
        sb_wdata <= in_data;
        if (starting) begin
          sb_addr <= '0;
          write_block <= '0;
          write_word <= '0;
        end else begin
          sb_addr <= word_index;
          write_block <= dif_block;
          write_word <= dif_word;
        end
      end
    end
  end

  // Header bank, one per buffer half
  logic [11:0] block_header [2][30];
  logic [3:0]  quant_number [2][5];
  logic [5:0]  header_block;
  logic        header_write;
  logic [11:0] header_field;

  // Locate a block's DC, mode and class in the word just written
  logic [2:0] header_offset;

  always_comb begin
    header_write = sb_we;
    header_offset = 3'd0;
    header_field = sb_wdata[31:20];
    case (write_word)
      5'd1: begin
        header_offset = 3'd0;
      end
      5'd4: begin
        header_offset = 3'd1;
        header_field = sb_wdata[15:4];
      end
      5'd8: begin
        header_offset = 3'd2;
      end
      5'd11: begin
        header_offset = 3'd3;
        header_field = sb_wdata[15:4];
      end
      5'd15: begin
        header_offset = 3'd4;
      end
      5'd17: begin
        header_offset = 3'd5;
        header_field = sb_wdata[15:4];
      end
      default: begin
        header_write = 1'b0;
      end
    endcase
  end

  assign header_block = 6'(6 * write_block) + {3'b000, header_offset};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int half = 0; half < 2; half++) begin
        for (int block = 0; block < 30; block++) begin
          block_header[half][block] <= '0;
        end
        for (int macroblock = 0; macroblock < 5; macroblock++) begin
          quant_number[half][macroblock] <= '0;
        end
      end
    end else begin
      for (int block = 0; block < 30; block++) begin
        if (header_write && header_block == 6'(block)) begin
          block_header[prod_half][block] <= header_field;
        end
      end
      for (int macroblock = 0; macroblock < 5; macroblock++) begin
        if (sb_we && write_word == 5'd0 && write_block == 3'(macroblock)) begin
          quant_number[prod_half][macroblock] <= sb_wdata[3:0];
        end
      end
    end
  end

  // Bank read by the consumer half
  always_comb begin
    for (int block = 0; block < 30; block++) begin
      hdr_rd_bank[16 * block +: 16] = {block_header[hdr_rd_half][block], quant_number[hdr_rd_half][block / 6]};
    end
  end

endmodule
