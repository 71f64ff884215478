// VLC decoding stage

module dvdec_stage2 #(
  parameter int LANES = 4,
  parameter int LANE_BITS = (LANES > 4) ? 3 : 2
) (
  input  logic         clk,
  // The assertions below sample rst_n in their disable condition.
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */

  // segment buffer side
  input  logic         seg_valid,
  input  logic         seg_half,
  input  logic [18:0]  seg_desc,
  output logic         seg_done,

  // event store side
  input  logic         ev_ready,
  input  logic         ev_half,
  output logic         ev_done,
  output logic [18:0]  ev_desc,

  output logic         sb_rd_en,
  output logic [6:0]   sb_rd_addr,
  input  logic [31:0]  sb_rd_data,
  input  logic [479:0] hdr_bank,

  output logic         es_we,
  output logic [7:0]   es_addr,
  output logic [63:0]  es_wdata,
  output logic [63:0]  es_mask,

  output logic         cw_err_valid,
  output logic [4:0]   cw_err_count,
  output logic         hop_pulse,
  output logic [7:0]   hop_gap,
  output logic         busy
);

  // The halves are steered outside the stage, which only follows the handshakes.
  logic unused_halves;
  assign unused_halves = seg_half ^ ev_half;

  logic                  segment_start;
  logic                  alloc_clear;
  logic [4:0]            table_clear;
  logic                  segment_end;
  logic [4:0]            error_count;
  logic                  alloc_hop_pulse;
  logic [7:0]            alloc_hop_gap;

  // Scheduler and lanes
  logic [LANES-1:0]      job_start;
  logic                  job_spill;
  logic                  job_final;
  logic [4:0]            job_block;
  logic [3:0]            job_scope;
  logic [15:0]           job_header;
  logic [LANES-1:0]      job_done;
  logic [LANES-1:0]      lane_idle;
  logic                  writer_drained;

  // Table ports
  logic [LANES-1:0][29:0] lane_select;
  logic [29:0]            read_select;
  logic [LANES-1:0]       read_request;
  logic [LANES-1:0]       read_grant;
  logic                   read_any;
  logic [LANE_BITS-1:0]   read_lane;
  logic [6:0]             table_k;
  logic [14:0]            table_split_bits;
  logic [3:0]             table_split_length;
  logic [4:0]             table_split_region;
  logic [4:0]             table_tail_region;
  logic [5:0]             table_cursor;
  logic [29:0][1:0]       status;
  logic [29:0]            has_spare;
  logic [29:0]            alloc_select;
  logic [5:0]             alloc_need;
  logic [6:0]             alloc_spare;
  logic [5:0]             alloc_cursor;
  logic                   alloc_take_all;
  logic                   alloc_exact;
  logic [6:0]             alloc_left;
  logic [5:0]             alloc_need_left;
  logic [29:0]            return_select;
  logic [6:0]             return_spare;
  logic [29:0]            alloc_write;
  logic                   alloc_hop;
  logic [6:0]             alloc_wr_spare;
  logic                   alloc_wr_has_spare;

  // Lane write-back requests
  logic [LANES-1:0]       wb_valid;
  logic [LANES-1:0]       wb_ready;
  logic [LANES-1:0][29:0] wb_select;
  logic [29:0]            wb_write;
  logic [LANES-1:0]       wb_user;
  logic [LANES-1:0]       wb_cursor;
  logic [LANES-1:0]       wb_donor;
  logic [LANES-1:0][1:0]  wb_status;
  logic [LANES-1:0][6:0]  wb_k;
  logic [LANES-1:0][14:0] wb_split_bits;
  logic [LANES-1:0][3:0]  wb_split_length;
  logic [LANES-1:0][4:0]  wb_split_region;
  logic [LANES-1:0][4:0]  wb_tail_region;
  logic [LANES-1:0][5:0]  wb_cursor_value;
  logic [LANES-1:0][6:0]  wb_spare;
  logic                   wb_any;
  logic [LANE_BITS-1:0]   wb_lane;
  logic [LANE_BITS-1:0]   wb_next;

  // Segment buffer requests
  logic [LANES-1:0]       sb_request;
  logic [LANES-1:0]       sb_grant;
  logic [LANES-1:0][6:0]  sb_word;
  logic                   sb_any;
  logic [LANE_BITS-1:0]   sb_lane;
  logic [LANE_BITS-1:0]   sb_next;

  // Allocator requests
  logic [LANES-1:0]       request_valid;
  logic [LANES-1:0][5:0]  request_need;
  logic [LANES-1:0][2:0]  request_slots;
  logic [LANES-1:0][3:0]  request_scope;
  logic [LANES-1:0]       request_accept;
  logic                   grant_valid;
  logic [LANE_BITS-1:0]   grant_lane;
  logic [4:0]             grant_region;
  logic [6:0]             grant_left;
  logic [6:0]             grant_length;
  logic [5:0]             grant_cursor;
  logic                   grant_last;
  logic                   grant_empty;
  logic [LANES-1:0]       return_valid;
  logic [LANES-1:0][4:0]  return_index;
  logic [LANES-1:0][6:0]  return_count;
  logic [LANES-1:0]       return_discard;
  logic [LANES-1:0]       return_accept;

  // Events
  logic [LANES-1:0]       event_valid;
  logic [LANES-1:0][7:0]  event_word;
  logic [LANES-1:0][1:0]  event_slot;
  logic [LANES-1:0][15:0] event_data;
  logic [LANES-1:0]       event_ready;
  logic [LANES-1:0]       event_flush;
  logic [LANES-1:0]       event_drained;

  dvdec_lane_sched #(.LANES(LANES)) scheduler (
    .clk            (clk),
    .rst_n          (rst_n),
    .seg_valid      (seg_valid),
    .ev_ready       (ev_ready),
    .hdr_bank       (hdr_bank),
    .segment_start  (segment_start),
    .alloc_clear    (alloc_clear),
    .table_clear    (table_clear),
    .segment_end    (segment_end),
    .busy           (busy),
    .status         (status),
    .job_start      (job_start),
    .job_spill      (job_spill),
    .job_final      (job_final),
    .job_block      (job_block),
    .job_scope      (job_scope),
    .job_header     (job_header),
    .job_done       (job_done),
    .lane_idle      (lane_idle),
    .writer_drained (writer_drained),
    .error_count    (error_count)
  );

  // Hand-off and error count
  assign seg_done = segment_end;
  assign ev_done = segment_end;

  // Register the figures for the register block
  // The register block sits across the floorplan from the allocator and the
  // scheduler, so the counts reach it one cycle after the events.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw_err_valid <= 1'b0;
      cw_err_count <= '0;
      hop_pulse <= 1'b0;
      hop_gap <= '0;
    end else begin
      cw_err_valid <= segment_end;
      cw_err_count <= error_count;
      hop_pulse <= alloc_hop_pulse;
      hop_gap <= alloc_hop_gap;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_desc <= 19'd0;
    end else if (segment_start) begin
      ev_desc <= seg_desc;
    end
  end

  dvdec_block_table block_table (
    .clk                  (clk),
    .rst_n                (rst_n),
    .clear                (table_clear),
    .lane_select          (read_select),
    .lane_k               (table_k),
    .lane_split_bits      (table_split_bits),
    .lane_split_length    (table_split_length),
    .lane_split_region    (table_split_region),
    .lane_tail_region     (table_tail_region),
    .lane_cursor          (table_cursor),
    .alloc_select         (alloc_select),
    .alloc_need           (alloc_need),
    .alloc_spare          (alloc_spare),
    .alloc_cursor         (alloc_cursor),
    .alloc_take_all       (alloc_take_all),
    .alloc_exact          (alloc_exact),
    .alloc_left           (alloc_left),
    .alloc_need_left      (alloc_need_left),
    .return_select        (return_select),
    .return_spare         (return_spare),
    .status               (status),
    .has_spare            (has_spare),
    .lane_write           (wb_write),
    .lane_we_user         (wb_user[wb_lane]),
    .lane_we_cursor       (wb_cursor[wb_lane]),
    .lane_we_donor        (wb_donor[wb_lane]),
    .lane_wr_status       (wb_status[wb_lane]),
    .lane_wr_k            (wb_k[wb_lane]),
    .lane_wr_split_bits   (wb_split_bits[wb_lane]),
    .lane_wr_split_length (wb_split_length[wb_lane]),
    .lane_wr_split_region (wb_split_region[wb_lane]),
    .lane_wr_tail_region  (wb_tail_region[wb_lane]),
    .lane_wr_cursor       (wb_cursor_value[wb_lane]),
    .lane_wr_spare        (wb_spare[wb_lane]),
    .alloc_write          (alloc_write),
    .alloc_hop            (alloc_hop),
    .alloc_wr_spare       (alloc_wr_spare),
    .alloc_wr_has_spare   (alloc_wr_has_spare)
  );

  dvdec_spill_alloc #(.LANES(LANES)) allocator (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear             (alloc_clear),
    .request_valid     (request_valid),
    .request_need      (request_need),
    .request_slots     (request_slots),
    .request_scope     (request_scope),
    .request_accept    (request_accept),
    .grant_valid       (grant_valid),
    .grant_lane        (grant_lane),
    .grant_region      (grant_region),
    .grant_left        (grant_left),
    .grant_length      (grant_length),
    .grant_cursor      (grant_cursor),
    .grant_last        (grant_last),
    .grant_empty       (grant_empty),
    .return_valid      (return_valid),
    .return_index      (return_index),
    .return_count      (return_count),
    .return_discard    (return_discard),
    .return_accept     (return_accept),
    .table_select      (alloc_select),
    .table_need        (alloc_need),
    .table_spare       (alloc_spare),
    .table_cursor      (alloc_cursor),
    .table_take_all    (alloc_take_all),
    .table_exact       (alloc_exact),
    .table_left        (alloc_left),
    .table_need_left   (alloc_need_left),
    .table_return_select (return_select),
    .table_return_spare (return_spare),
    .table_has_spare   (has_spare),
    .table_write       (alloc_write),
    .table_hop         (alloc_hop),
    .table_wr_spare    (alloc_wr_spare),
    .table_wr_has_spare (alloc_wr_has_spare),
    .hop_pulse         (alloc_hop_pulse),
    .hop_gap           (alloc_hop_gap)
  );

  dvdec_event_writer #(.LANES(LANES)) event_writer (
    .clk         (clk),
    .rst_n       (rst_n),
    .event_valid (event_valid),
    .event_word  (event_word),
    .event_slot  (event_slot),
    .event_data  (event_data),
    .event_ready (event_ready),
    .flush       (event_flush),
    .drained     (event_drained),
    .es_we       (es_we),
    .es_addr     (es_addr),
    .es_wdata    (es_wdata),
    .es_mask     (es_mask)
  );

  assign writer_drained = &event_drained;

  // Lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    dvdec_lane lane (
      .clk                (clk),
      .rst_n              (rst_n),
      .job_start          (job_start[l]),
      .job_spill          (job_spill),
      .job_final          (job_final),
      .job_block          (job_block),
      .job_scope          (job_scope),
      .job_header         (job_header),
      .job_done           (job_done[l]),
      .idle               (lane_idle[l]),
      .table_request      (read_request[l]),
      .table_grant        (read_grant[l]),
      .table_select       (lane_select[l]),
      .table_k            (table_k),
      .table_split_bits   (table_split_bits),
      .table_split_length (table_split_length),
      .table_split_region (table_split_region),
      .table_tail_region  (table_tail_region),
      .table_cursor       (table_cursor),
      .table_status       (status),
      .wb_valid           (wb_valid[l]),
      .wb_ready           (wb_ready[l]),
      .wb_select          (wb_select[l]),
      .wb_user            (wb_user[l]),
      .wb_cursor          (wb_cursor[l]),
      .wb_donor           (wb_donor[l]),
      .wb_status          (wb_status[l]),
      .wb_k               (wb_k[l]),
      .wb_split_bits      (wb_split_bits[l]),
      .wb_split_length    (wb_split_length[l]),
      .wb_split_region    (wb_split_region[l]),
      .wb_tail_region     (wb_tail_region[l]),
      .wb_cursor_value    (wb_cursor_value[l]),
      .wb_spare           (wb_spare[l]),
      .sb_request         (sb_request[l]),
      .sb_grant           (sb_grant[l]),
      .sb_word            (sb_word[l]),
      .sb_data            (sb_rd_data),
      .request_valid      (request_valid[l]),
      .request_need       (request_need[l]),
      .request_slots      (request_slots[l]),
      .request_scope      (request_scope[l]),
      .request_accept     (request_accept[l]),
      .grant_valid        (grant_valid && grant_lane == LANE_BITS'(l)),
      .grant_region       (grant_region),
      .grant_left         (grant_left),
      .grant_length       (grant_length),
      .grant_cursor       (grant_cursor),
      .grant_last         (grant_last),
      .grant_empty        (grant_empty),
      .return_valid       (return_valid[l]),
      .return_index       (return_index[l]),
      .return_count       (return_count[l]),
      .return_discard     (return_discard[l]),
      .return_accept      (return_accept[l]),
      .event_valid        (event_valid[l]),
      .event_word         (event_word[l]),
      .event_slot         (event_slot[l]),
      .event_data         (event_data[l]),
      .event_ready        (event_ready[l]),
      .event_flush        (event_flush[l])
    );
  end

  // Share the table read port, lowest lane first
  always_comb begin
    read_any = 1'b0;
    read_lane = '0;
    for (int j = LANES - 1; j >= 0; j--) begin
      if (read_request[j]) begin
        read_any = 1'b1;
        read_lane = LANE_BITS'(j);
      end
    end
    read_grant = '0;
    if (read_any) begin
      read_grant[read_lane] = 1'b1;
    end
  end

  // Select the entry of the granted lane
  always_comb begin
    read_select = 30'd0;
    for (int j = 0; j < LANES; j++) begin
      read_select = read_select | (lane_select[j] & {30{read_grant[j]}});
    end
  end

  // Share the table write-back port, round robin
  always_comb begin
    wb_any = 1'b0;
    wb_lane = '0;
    for (int j = 2 * LANES - 1; j >= 0; j--) begin
      if (j >= int'(wb_next) && wb_valid[j % LANES]) begin
        wb_any = 1'b1;
        wb_lane = LANE_BITS'(j % LANES);
      end
    end
    wb_ready = '0;
    if (wb_any) begin
      wb_ready[wb_lane] = 1'b1;
    end
  end

  // Form the one-hot write strobes from the grant
  always_comb begin
    wb_write = 30'd0;
    for (int j = 0; j < LANES; j++) begin
      wb_write = wb_write | (wb_select[j] & {30{wb_ready[j]}});
    end
  end

  // Share the segment buffer read port, round robin
  always_comb begin
    sb_any = 1'b0;
    sb_lane = '0;
    for (int j = 2 * LANES - 1; j >= 0; j--) begin
      if (j >= int'(sb_next) && sb_request[j % LANES]) begin
        sb_any = 1'b1;
        sb_lane = LANE_BITS'(j % LANES);
      end
    end
    sb_grant = '0;
    if (sb_any) begin
      sb_grant[sb_lane] = 1'b1;
    end
  end

  // Register the read toward the macro
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sb_rd_en <= 1'b0;
      sb_rd_addr <= 7'd0;
      sb_next <= '0;
      wb_next <= '0;
    end else begin
      sb_rd_en <= sb_any;
      if (sb_any) begin
        sb_rd_addr <= sb_word[sb_lane];
        sb_next <= (sb_lane == LANE_BITS'(LANES - 1)) ? '0 : sb_lane + 1'b1;
      end
      if (wb_any) begin
        wb_next <= (wb_lane == LANE_BITS'(LANES - 1)) ? '0 : wb_lane + 1'b1;
      end
    end
  end

endmodule
