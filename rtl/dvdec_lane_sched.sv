// Lane scheduler

module dvdec_lane_sched #(
  parameter int LANES = 4,
  parameter int LANE_BITS = (LANES > 4) ? 3 : 2
) (
  input  logic                  clk,
  input  logic                  rst_n,

  input  logic                  seg_valid,
  input  logic                  ev_ready,
  input  logic [479:0]          hdr_bank,
  output logic                  segment_start,
  output logic                  alloc_clear,
  output logic [4:0]            table_clear,
  output logic                  segment_end,
  output logic                  busy,

  input  logic [29:0][1:0]      status,

  output logic [LANES-1:0]      job_start,
  output logic                  job_spill,
  output logic                  job_final,
  output logic [4:0]            job_block,
  output logic [3:0]            job_scope,
  output logic [15:0]           job_header,
  input  logic [LANES-1:0]      job_done,
  input  logic [LANES-1:0]      lane_idle,

  input  logic                  writer_drained,
  output logic [4:0]            error_count
);

  localparam logic [1:0] PENDING = 2'd0;
  localparam logic [1:0] UNFINISHED = 2'd1;
  localparam logic [1:0] FAILED = 2'd3;

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    DECODE,
    FINISH
  } phase_t;

  phase_t phase;

  logic [4:0]            next_block;
  logic [4:0]            next_block_next;
  logic [3:0][4:0]       header_block;
  logic [4:0]            lane_block;
  logic [4:0]            spill_started;
  logic [4:0]            spill_finished;
  logic                  final_started;
  logic                  final_finished;
  logic [LANES-1:0]      lane_spill;
  logic [LANES-1:0]      lane_final;
  logic [LANES-1:0][2:0] lane_macroblock;
  logic [LANES-1:0]      job_start_q;

  logic [29:0] pending;
  logic [29:0] unfinished;
  logic [4:0]  macroblock_ready;
  logic [4:0]  macroblock_spills;
  logic        any_unfinished;
  logic        free_found;
  logic [LANE_BITS-1:0] free_lane;
  logic        spill_found;
  logic [2:0]  spill_macroblock;
  logic        lanes_idle;

  // Summarize the table
  always_comb begin
    for (int i = 0; i < 30; i++) begin
      pending[i] = status[i] == PENDING;
      unfinished[i] = status[i] == UNFINISHED;
    end
    for (int m = 0; m < 5; m++) begin
      macroblock_ready[m] = pending[6*m +: 6] == 6'd0;
      macroblock_spills[m] = unfinished[6*m +: 6] != 6'd0;
    end
    any_unfinished = unfinished != 30'd0;
  end

  // Pick a free lane and a macroblock ready for pass 2
  always_comb begin
    free_found = 1'b0;
    free_lane = '0;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (lane_idle[l] && !job_start_q[l]) begin
        free_found = 1'b1;
        free_lane = LANE_BITS'(l);
      end
    end
    spill_found = 1'b0;
    spill_macroblock = 3'd0;
    for (int m = 4; m >= 0; m--) begin
      if (macroblock_ready[m] && !spill_started[m]) begin
        spill_found = 1'b1;
        spill_macroblock = 3'(m);
      end
    end
    lanes_idle = &lane_idle;
  end

  // Assign one job per cycle
  always_comb begin
    job_start = '0;
    job_spill = 1'b0;
    job_final = 1'b0;
    job_block = lane_block;
    job_scope = 4'd0;
    for (int b = 0; b < 16; b++) begin
      job_header[b] = hdr_bank[16*header_block[b/4] + b];
    end
    if (phase == DECODE && free_found) begin
      if (next_block != 5'd30) begin
        job_start[free_lane] = 1'b1;
      end else if (spill_found && macroblock_spills[spill_macroblock]) begin
        job_start[free_lane] = 1'b1;
        job_spill = 1'b1;
        job_scope = {1'b0, spill_macroblock};
      end else if (spill_finished == 5'h1F && !final_started && any_unfinished) begin
        job_start[free_lane] = 1'b1;
        job_spill = 1'b1;
        job_final = 1'b1;
        job_scope = 4'b1000;
      end
    end
  end

  // Register the clear strobes from the phase step into CLEAR, one copy per
  // macroblock of the table and one each for the allocator and the stage,
  // because a single strobe from the phase decode fans out to every entry.
  logic clear_next;

  assign clear_next = (phase == IDLE) && seg_valid && ev_ready;

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      segment_start <= 1'b0;
    end else begin
      segment_start <= clear_next;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      alloc_clear <= 1'b0;
    end else begin
      alloc_clear <= clear_next;
    end
  end

  for (genvar m = 0; m < 5; m++) begin : g_clear
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        table_clear[m] <= 1'b0;
      end else begin
        table_clear[m] <= clear_next;
      end
    end
  end

  assign segment_end = phase == FINISH;
  assign busy = phase != IDLE;

  // Step the block counter
  // Each group of four header bits and the lanes take their own copies of
  // the counter, because the header multiplexer alone loads it with hundreds
  // of gates.
  always_comb begin
    next_block_next = next_block;
    if (phase == CLEAR) begin
      next_block_next = 5'd0;
    end else if (phase == DECODE && job_start != '0 && !job_spill) begin
      next_block_next = next_block + 5'd1;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_block <= 5'd0;
    end else begin
      next_block <= next_block_next;
    end
  end

  for (genvar g = 0; g < 4; g++) begin : g_header
    (* keep *) always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        header_block[g] <= 5'd0;
      end else begin
        header_block[g] <= next_block_next;
      end
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_block <= 5'd0;
    end else begin
      lane_block <= next_block_next;
    end
  end

  // Count the failed blocks in two register steps, per macroblock and then in
  // all. The table is still for at least two cycles before FINISH, because
  // every lane has gone idle after its last write and the writer has drained.
  logic [4:0][2:0] macroblock_count;
  logic [4:0][2:0] macroblock_failed;

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      macroblock_count[m] = 3'd0;
      for (int b = 0; b < 6; b++) begin
        if (status[6*m + b] == FAILED) begin
          macroblock_count[m] = macroblock_count[m] + 3'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      macroblock_failed <= '0;
      error_count <= 5'd0;
    end else begin
      macroblock_failed <= macroblock_count;
      error_count <= 5'(macroblock_failed[0]) + 5'(macroblock_failed[1]) + 5'(macroblock_failed[2]) +
                     5'(macroblock_failed[3]) + 5'(macroblock_failed[4]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= IDLE;
      spill_started <= 5'd0;
      spill_finished <= 5'd0;
      final_started <= 1'b0;
      final_finished <= 1'b0;
      lane_spill <= '0;
      lane_final <= '0;
      lane_macroblock <= '0;
      job_start_q <= '0;
    end else begin
      job_start_q <= job_start;
      case (phase)
        IDLE: begin
          if (seg_valid && ev_ready) begin
            phase <= CLEAR;
          end
        end

        CLEAR: begin
          spill_started <= 5'd0;
          spill_finished <= 5'd0;
          final_started <= 1'b0;
          final_finished <= 1'b0;
          phase <= DECODE;
        end

        DECODE: begin
          // record the job handed out
          if (job_start != '0) begin
            lane_spill[free_lane] <= job_spill;
            lane_final[free_lane] <= job_final;
            lane_macroblock[free_lane] <= spill_macroblock;
            if (job_spill && job_final) begin
              final_started <= 1'b1;
            end else if (job_spill) begin
              spill_started[spill_macroblock] <= 1'b1;
            end
          end

          // skip pass 2 of a macroblock with nothing to spill
          if (next_block == 5'd30 && spill_found && !macroblock_spills[spill_macroblock]) begin
            spill_started[spill_macroblock] <= 1'b1;
            spill_finished[spill_macroblock] <= 1'b1;
          end

          // close the jobs that end
          for (int l = 0; l < LANES; l++) begin
            if (job_done[l] && lane_spill[l]) begin
              if (lane_final[l]) begin
                final_finished <= 1'b1;
              end else begin
                spill_finished[lane_macroblock[l]] <= 1'b1;
              end
            end
          end

          if (spill_finished == 5'h1F && (final_finished || (!final_started && !any_unfinished)) &&
              lanes_idle && job_start_q == '0 && writer_drained) begin
            phase <= FINISH;
          end
        end

        FINISH: begin
          phase <= IDLE;
        end

        default: begin
          phase <= IDLE;
        end
      endcase
    end
  end

  // Check the counter copies
  block_copies: assert property (@(posedge clk) disable iff (!rst_n)
    header_block == {4{next_block}} && lane_block == next_block);

  // Check the clear copies against the phase
  clear_copies: assert property (@(posedge clk) disable iff (!rst_n)
    segment_start == (phase == CLEAR) && alloc_clear == segment_start && table_clear == {5{segment_start}});

endmodule
