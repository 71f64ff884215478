// Spill allocator

module dvdec_spill_alloc #(
  parameter int LANES = 4,
  parameter int LANE_BITS = (LANES > 4) ? 3 : 2
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   clear,

  // requests for spare bits
  input  logic [LANES-1:0]       request_valid,
  input  logic [LANES-1:0][5:0]  request_need,
  input  logic [LANES-1:0][2:0]  request_slots,
  input  logic [LANES-1:0][3:0]  request_scope,
  output logic [LANES-1:0]       request_accept,

  // fragments handed out
  output logic                   grant_valid,
  output logic [LANE_BITS-1:0]   grant_lane,
  output logic [4:0]             grant_region,
  output logic [6:0]             grant_left,
  output logic [6:0]             grant_length,
  output logic [5:0]             grant_cursor,
  output logic                   grant_last,
  output logic                   grant_empty,

  // bits given back, or an area discarded
  input  logic [LANES-1:0]       return_valid,
  input  logic [LANES-1:0][4:0]  return_index,
  input  logic [LANES-1:0][6:0]  return_count,
  input  logic [LANES-1:0]       return_discard,
  output logic [LANES-1:0]       return_accept,

  // table ports
  output logic [29:0]            table_select,
  output logic [5:0]             table_need,
  input  logic [6:0]             table_spare,
  input  logic [5:0]             table_cursor,
  input  logic                   table_take_all,
  input  logic                   table_exact,
  input  logic [6:0]             table_left,
  input  logic [5:0]             table_need_left,
  output logic [29:0]            table_return_select,
  input  logic [6:0]             table_return_spare,
  input  logic [29:0]            table_has_spare,
  output logic [29:0]            table_write,
  output logic                   table_hop,
  output logic [6:0]             table_wr_spare,
  output logic                   table_wr_has_spare,

  output logic                   hop_pulse,
  output logic [7:0]             hop_gap
);

  logic        active;
  logic        active_table;
  logic        active_next;
  logic [LANE_BITS-1:0] lane;
  logic [5:0]  need;
  logic [2:0]  slots;
  logic [29:0] scope;
  logic        first_hop;
  logic [7:0]  gap_count;
  logic [LANE_BITS-1:0] next_lane;

  logic [29:0] candidates;
  logic [29:0] donor_select;
  logic [4:0]  donor;
  logic        none;
  logic        take_all;
  logic [6:0]  take;
  logic [5:0]  need_left;
  logic        last;

  logic        return_any;
  logic [LANE_BITS-1:0] return_lane;
  logic        request_any;
  logic [LANE_BITS-1:0] request_lane;
  logic        hop_we;
  logic        return_we;
  logic [6:0]  hop_wr_spare;
  logic [6:0]  return_wr_spare;
  logic        last_fragment;
  logic        held_valid;
  logic [29:0] held_select;
  logic [6:0]  held_count;
  logic        held_discard;

  // Blocks of a scope: one macroblock, or the segment when bit 3 is set
  function automatic logic [29:0] scope_blocks(input logic [3:0] code);
    scope_blocks = code[3] ? 30'h3FFF_FFFF : (30'h3F << (6 * int'(code[2:0])));
  endfunction

  // Search the next donor in scope
  assign candidates = table_has_spare & scope;
  assign none = candidates == 30'd0;

  // Select the donor one-hot, macroblocks first and then blocks, which keeps
  // the search shallow and the index decode out of the hop loop
  logic [4:0] macroblock_any;
  logic [4:0] macroblock_first;

  always_comb begin
    for (int m = 0; m < 5; m++) begin
      macroblock_any[m] = candidates[6*m +: 6] != 6'd0;
    end
    for (int m = 0; m < 5; m++) begin
      macroblock_first[m] = macroblock_any[m] && ((macroblock_any & ((5'd1 << m) - 5'd1)) == 5'd0);
    end
    donor = 5'd0;
    for (int i = 0; i < 30; i++) begin
      donor_select[i] = macroblock_first[i / 6] && candidates[i] &&
                        ((candidates[6*(i/6) +: 6] & ((6'd1 << (i % 6)) - 6'd1)) == 6'd0);
      if (donor_select[i]) begin
        donor = 5'(i);
      end
    end
  end

  // Take what the donor has, up to the need
  // The table compares every entry with the need ahead of the donor select.
  assign table_need = need;
  assign take_all = table_take_all;
  assign take = take_all ? table_spare : {1'b0, need};
  assign need_left = table_need_left;
  assign last = !take_all || table_exact || (slots == 3'd1);

  // Pick a return, else a new request, round robin from the last lane served
  always_comb begin
    return_any = 1'b0;
    return_lane = '0;
    request_any = 1'b0;
    request_lane = '0;
    for (int j = LANES - 1; j >= 0; j--) begin
      if (return_valid[j]) begin
        return_any = 1'b1;
        return_lane = LANE_BITS'(j);
      end
    end
    for (int j = 2 * LANES - 1; j >= 0; j--) begin
      if (j >= int'(next_lane) && request_valid[j % LANES]) begin
        request_any = 1'b1;
        request_lane = LANE_BITS'(j % LANES);
      end
    end
  end

  assign table_select = active_table ? donor_select : held_select;

  // Write the donor back on a hop
  assign hop_we = active && !none;
  assign hop_wr_spare = table_left;

  // Give bits back in front of what the donor still has, one cycle after
  // the return is taken, so that the lane's choice stays out of the table loop
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid <= 1'b0;
      held_select <= 30'd0;
      held_count <= 7'd0;
      held_discard <= 1'b0;
    end else if (clear) begin
      held_valid <= 1'b0;
    end else if (!active) begin
      held_valid <= return_any;
      held_select <= 30'd1 << return_index[return_lane];
      held_count <= return_count[return_lane];
      held_discard <= return_discard[return_lane];
    end
  end

  assign return_we = !active && held_valid;
  assign table_return_select = held_select;
  assign return_wr_spare = held_discard ? 7'd0 : (table_return_spare + held_count);

  // Strobe the written entry one-hot
  // A donor picked on a hop always has spare bits, so the donor select also
  // serves as the hop's write strobe. On a hop the entry writes the count
  // that it worked out itself, and the data below serves returns only.
  assign table_write = active_table ? donor_select : (held_select & {30{return_we}});
  assign table_hop = active_table;
  assign table_wr_spare = return_wr_spare;
  assign table_wr_has_spare = !held_discard;

  always_comb begin
    return_accept = '0;
    request_accept = '0;
    if (!active && return_any) begin
      return_accept[return_lane] = 1'b1;
    end
    if (!active && !return_any && !held_valid && request_any) begin
      request_accept[request_lane] = 1'b1;
    end
  end

  // Hand out the fragment from registers
  assign last_fragment = none || last;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
      grant_lane <= '0;
      grant_region <= 5'd0;
      grant_left <= 7'd0;
      grant_length <= 7'd0;
      grant_cursor <= 6'd0;
      grant_last <= 1'b0;
      grant_empty <= 1'b0;
    end else begin
      grant_valid <= active && !clear;
      grant_lane <= lane;
      grant_region <= donor;
      grant_left <= hop_wr_spare;
      grant_length <= take;
      grant_cursor <= table_cursor;
      grant_last <= last_fragment;
      grant_empty <= none;
    end
  end

  assign hop_pulse = hop_we;
  assign hop_gap = first_hop ? 8'd0 : gap_count;

  // Track the request being served
  // The table port takes its own copy of the active flag, which keeps the
  // handshake loads off the donor select.
  always_comb begin
    active_next = active;
    if (clear) begin
      active_next = 1'b0;
    end else if (active) begin
      if (last_fragment) begin
        active_next = 1'b0;
      end
    end else if (!return_any && !held_valid && request_any) begin
      active_next = 1'b1;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
    end else begin
      active <= active_next;
    end
  end

  (* keep *) always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_table <= 1'b0;
    end else begin
      active_table <= active_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane <= '0;
      need <= 6'd0;
      slots <= 3'd0;
      scope <= 30'd0;
      first_hop <= 1'b0;
      gap_count <= 8'd0;
      next_lane <= '0;
    end else if (clear) begin
      first_hop <= 1'b0;
      gap_count <= 8'd0;
    end else begin
      if (gap_count != 8'hFF) begin
        gap_count <= gap_count + 8'd1;
      end
      if (active) begin
        if (hop_we) begin
          first_hop <= 1'b0;
          gap_count <= 8'd1;
          need <= need_left;
          slots <= slots - 3'd1;
        end
      end else if (!return_any && !held_valid && request_any) begin
        lane <= request_lane;
        need <= request_need[request_lane];
        slots <= request_slots[request_lane];
        scope <= scope_blocks(request_scope[request_lane]);
        first_hop <= 1'b1;
        next_lane <= (request_lane == LANE_BITS'(LANES - 1)) ? '0 : request_lane + 1'b1;
      end
    end
  end

  // Check that the hops of one request follow each other in consecutive cycles
  hops_back_to_back: assert property (@(posedge clk) disable iff (!rst_n || clear)
    hop_pulse && !last_fragment |=> active && (hop_pulse || none));

  active_copy: assert property (@(posedge clk) disable iff (!rst_n)
    active_table == active);

  write_strobe: assert property (@(posedge clk) disable iff (!rst_n)
    table_write == ((hop_we || return_we) ? table_select : 30'd0));

  hop_gap_one: assert property (@(posedge clk) disable iff (!rst_n || clear)
    hop_pulse && !first_hop |-> hop_gap == 8'd1);

endmodule
