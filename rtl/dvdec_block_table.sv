// Block-state table

module dvdec_block_table (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [4:0]             clear,

  // lane read port, shared by the lanes
  input  logic [29:0]            lane_select,
  output logic [6:0]             lane_k,
  output logic [14:0]            lane_split_bits,
  output logic [3:0]             lane_split_length,
  output logic [4:0]             lane_split_region,
  output logic [4:0]             lane_tail_region,
  output logic [5:0]             lane_cursor,

  // allocator read port
  input  logic [29:0]            alloc_select,
  input  logic [5:0]             alloc_need,
  output logic [6:0]             alloc_spare,
  output logic [5:0]             alloc_cursor,
  output logic                   alloc_take_all,
  output logic                   alloc_exact,
  output logic [6:0]             alloc_left,
  output logic [5:0]             alloc_need_left,

  // allocator return read port
  input  logic [29:0]            return_select,
  output logic [6:0]             return_spare,

  // whole-table views
  output logic [29:0][1:0]       status,
  output logic [29:0]            has_spare,

  // lane write-back port
  input  logic [29:0]            lane_write,
  input  logic                   lane_we_user,
  input  logic                   lane_we_cursor,
  input  logic                   lane_we_donor,
  input  logic [1:0]             lane_wr_status,
  input  logic [6:0]             lane_wr_k,
  input  logic [14:0]            lane_wr_split_bits,
  input  logic [3:0]             lane_wr_split_length,
  input  logic [4:0]             lane_wr_split_region,
  input  logic [4:0]             lane_wr_tail_region,
  input  logic [5:0]             lane_wr_cursor,
  input  logic [6:0]             lane_wr_spare,

  // allocator write port (hop, return or discard, one-hot)
  input  logic [29:0]            alloc_write,
  input  logic                   alloc_hop,
  input  logic [6:0]             alloc_wr_spare,
  input  logic                   alloc_wr_has_spare
);

  localparam logic [1:0] PENDING = 2'd0;

  logic [29:0][1:0]  status_q;
  logic [29:0][6:0]  k_q;
  logic [29:0][14:0] split_bits_q;
  logic [29:0][3:0]  split_length_q;
  logic [29:0][4:0]  split_region_q;
  logic [29:0][4:0]  tail_region_q;
  logic [29:0][5:0]  cursor_q;
  // Spare bits are always the tail of their area, so the entry keeps their
  // count only and the allocator finds the pointer from the area's end.
  logic [29:0][6:0]  spare_q;
  logic [29:0]       has_spare_q;

  // Compare every entry's spare count with the request's need
  // Each entry works out what a hop would leave in it while the allocator
  // still searches for the donor, so that the one-cycle hop loop holds only
  // the search, a one-hot select and the write strobe.
  logic [29:0]       take_all;
  logic [29:0]       exact;
  logic [29:0][6:0]  left;
  logic [29:0][5:0]  need_left;

  always_comb begin
    for (int i = 0; i < 30; i++) begin
      take_all[i] = spare_q[i] <= {1'b0, alloc_need};
      exact[i] = spare_q[i] == {1'b0, alloc_need};
      left[i] = take_all[i] ? 7'd0 : (spare_q[i] - {1'b0, alloc_need});
      need_left[i] = take_all[i] ? (alloc_need - spare_q[i][5:0]) : 6'd0;
    end
  end

  // Write the entries
  // The allocator's port owns the spare count after pass 1 and the lanes
  // never write it then, so the order below only matters if that rule is
  // broken: the allocator's write is then the one kept. Each macroblock of
  // entries takes its own copy of the clear strobe.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_q <= '0;
      k_q <= '0;
      split_bits_q <= '0;
      split_length_q <= '0;
      split_region_q <= '0;
      tail_region_q <= '0;
      cursor_q <= '0;
      spare_q <= '0;
      has_spare_q <= '0;
    end else begin
      for (int i = 0; i < 30; i++) begin
        if (clear[i / 6]) begin
          status_q[i] <= PENDING;
          spare_q[i] <= 7'd0;
          has_spare_q[i] <= 1'b0;
        end else begin
          if (lane_write[i]) begin
            if (lane_we_user) begin
              status_q[i] <= lane_wr_status;
              k_q[i] <= lane_wr_k;
              split_bits_q[i] <= lane_wr_split_bits;
              split_length_q[i] <= lane_wr_split_length;
              split_region_q[i] <= lane_wr_split_region;
              tail_region_q[i] <= lane_wr_tail_region;
            end
            if (lane_we_cursor) begin
              cursor_q[i] <= lane_wr_cursor;
            end
            if (lane_we_donor) begin
              spare_q[i] <= lane_wr_spare;
              has_spare_q[i] <= lane_wr_spare != 7'd0;
            end
          end
          if (alloc_write[i] && alloc_hop) begin
            spare_q[i] <= left[i];
            has_spare_q[i] <= !take_all[i];
          end else if (alloc_write[i]) begin
            spare_q[i] <= alloc_wr_spare;
            has_spare_q[i] <= alloc_wr_has_spare;
          end
        end
      end
    end
  end

  // Read the lane port through a one-hot select
  always_comb begin
    lane_k = 7'd0;
    lane_split_bits = 15'd0;
    lane_split_length = 4'd0;
    lane_split_region = 5'd0;
    lane_tail_region = 5'd0;
    lane_cursor = 6'd0;
    for (int i = 0; i < 30; i++) begin
      lane_k = lane_k | (k_q[i] & {7{lane_select[i]}});
      lane_split_bits = lane_split_bits | (split_bits_q[i] & {15{lane_select[i]}});
      lane_split_length = lane_split_length | (split_length_q[i] & {4{lane_select[i]}});
      lane_split_region = lane_split_region | (split_region_q[i] & {5{lane_select[i]}});
      lane_tail_region = lane_tail_region | (tail_region_q[i] & {5{lane_select[i]}});
      lane_cursor = lane_cursor | (cursor_q[i] & {6{lane_select[i]}});
    end
  end

  // Read the allocator port through a one-hot select
  always_comb begin
    alloc_spare = 7'd0;
    alloc_cursor = 6'd0;
    alloc_take_all = 1'b0;
    alloc_exact = 1'b0;
    alloc_left = 7'd0;
    alloc_need_left = 6'd0;
    for (int i = 0; i < 30; i++) begin
      alloc_spare = alloc_spare | (spare_q[i] & {7{alloc_select[i]}});
      alloc_cursor = alloc_cursor | (cursor_q[i] & {6{alloc_select[i]}});
      alloc_take_all = alloc_take_all | (take_all[i] & alloc_select[i]);
      alloc_exact = alloc_exact | (exact[i] & alloc_select[i]);
      alloc_left = alloc_left | (left[i] & {7{alloc_select[i]}});
      alloc_need_left = alloc_need_left | (need_left[i] & {6{alloc_select[i]}});
    end
  end

  // Read the count that a return adds to through its own select
  // Sharing the allocator's port would put the donor search ahead of the
  // return's adder in every timing path, though the two never meet in one cycle.
  always_comb begin
    return_spare = 7'd0;
    for (int i = 0; i < 30; i++) begin
      return_spare = return_spare | (spare_q[i] & {7{return_select[i]}});
    end
  end

  assign status = status_q;
  assign has_spare = has_spare_q;

  // Check that a write is seen at every read port in the next cycle
  lane_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
    $onehot0(lane_write) && $onehot0(lane_select));

  lane_cursor_visible: assert property (@(posedge clk) disable iff (!rst_n)
    lane_write != 30'd0 && lane_we_cursor && clear == 5'd0 |=>
      (($past(lane_write) & lane_select) == 30'd0) || (lane_cursor == $past(lane_wr_cursor)));
  lane_user_visible: assert property (@(posedge clk) disable iff (!rst_n)
    lane_write != 30'd0 && lane_we_user && clear == 5'd0 |=>
      (($past(lane_write) & lane_select) == 30'd0) ||
                                          ((lane_k == $past(lane_wr_k)) &&
                                           (lane_split_bits == $past(lane_wr_split_bits)) &&
                                           (lane_tail_region == $past(lane_wr_tail_region))));

  alloc_one_hot: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_write != 30'd0 |-> $onehot(alloc_select) && alloc_write == alloc_select);

  alloc_visible: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_write != 30'd0 && clear == 5'd0 |=> (alloc_select != $past(alloc_select)) ||
                                             (alloc_spare == ($past(alloc_hop) ? $past(alloc_left) : $past(alloc_wr_spare))));

  alloc_spare_visible: assert property (@(posedge clk) disable iff (!rst_n)
    alloc_write != 30'd0 && clear == 5'd0 |=> (has_spare & $past(alloc_select)) ==
                                             (($past(alloc_hop) ? !$past(alloc_take_all) : $past(alloc_wr_has_spare)) ? $past(alloc_select) : 30'd0));

  // Check that every flag matches its count
  for (genvar i = 0; i < 30; i++) begin : g_flag
    spare_flag: assert property (@(posedge clk) disable iff (!rst_n) has_spare_q[i] == (spare_q[i] != 7'd0));
  end

  // Check that the lanes and the allocator never write one donor entry together
  donor_ports_apart: assert property (@(posedge clk) disable iff (!rst_n)
    !(lane_we_donor && (lane_write & alloc_write) != 30'd0));

endmodule
