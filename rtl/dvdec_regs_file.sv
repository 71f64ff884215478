// Control and status registers

module dvdec_regs_file (
  input  logic        clk,
  input  logic        clear,

  input  logic [4:0]  write_enable,
  input  logic [15:0] write_data,
  input  logic [3:0]  read_index,
  output logic [31:0] read_value,
  output logic        reset_active,
  output logic        interrupt,

  output logic [15:0] format,
  output logic        enable,
  input  logic        seg_done,
  input  logic        framing_error,
  input  logic        id_error,
  input  logic        cw_err_valid,
  input  logic [4:0]  cw_err_count,
  input  logic        hop_pulse,
  input  logic [7:0]  hop_gap,
  input  logic        busy,
  input  logic        in_sync
);

  localparam int WRITE_CONTROL = 0;
  localparam int WRITE_INT_STATUS = 1;
  localparam int WRITE_INT_ENABLE = 2;
  localparam int WRITE_FORMAT_LOW = 3;
  localparam int WRITE_FORMAT_HIGH = 4;

  logic        write_seen;
  logic [4:0]  write_pulse;
  logic        counter_clear;
  logic [3:0]  int_set;
  logic [3:0]  int_clear;
  logic [2:0]  clear_delay;
  logic        register_clear;

  logic        done_event;
  logic        framing_event;
  logic        id_event;
  logic        codeword_event;
  logic [4:0]  codeword_count;
  logic        hop_event;
  logic [7:0]  hop_event_gap;
  logic        busy_event;
  logic        in_sync_event;

  logic [3:0]  int_status;
  logic [3:0]  int_enable;
  logic        busy_seen;
  logic        in_sync_seen;
  logic [15:0] segments;
  logic [15:0] framing_errors;
  logic [15:0] id_errors;
  logic [15:0] codeword_errors;
  logic [7:0]  spill_hop_max;
  logic [15:0] spill_hops;

  // Clear the registers two cycles after the AXI side stops
  // A ready registered just before the AXI side sees reset_active still completes a handshake
  // an axi_clk cycle later, so the registers wait until none can follow. The last stage keeps
  // the AXI side stopped for one cycle after the registers leave reset.
  always_ff @(posedge clk) begin
    clear_delay <= {clear_delay[1:0], clear};
  end

  assign register_clear = clear_delay[1];
  assign reset_active = clear | (|clear_delay);

  // Take each write on the first of the two clk edges its strobe spans
  always_ff @(posedge clk) begin
    write_seen <= register_clear | (|write_enable);
  end

  assign write_pulse = write_enable & {5{~write_seen}};
  assign counter_clear = write_pulse[WRITE_CONTROL] & write_data[1];

  // Control
  always_ff @(posedge clk) begin
    if (register_clear) begin
      enable <= 1'b0;
    end else if (write_pulse[WRITE_CONTROL]) begin
      enable <= write_data[0];
    end
  end

  // Format bits
  always_ff @(posedge clk) begin
    if (register_clear) begin
      format <= '0;
    end else begin
      if (write_pulse[WRITE_FORMAT_LOW]) begin
        format[7:0] <= write_data[7:0];
      end
      if (write_pulse[WRITE_FORMAT_HIGH]) begin
        format[15:8] <= write_data[15:8];
      end
    end
  end

  // Copy the event and status inputs into flops without reset
  // rst_n clears the sources of these inputs at any time. The copies change only at a clk
  // edge, so the counters and status bits that axi_clk reads never take a reset edge through
  // D. Every event reaches the registers one clk cycle after its source.
  always_ff @(posedge clk) begin
    done_event <= seg_done;
    framing_event <= framing_error;
    id_event <= id_error;
    codeword_event <= cw_err_valid;
    codeword_count <= cw_err_count;
    hop_event <= hop_pulse;
    hop_event_gap <= hop_gap;
    busy_event <= busy;
    in_sync_event <= in_sync;
  end

  // Status inputs
  always_ff @(posedge clk) begin
    if (register_clear) begin
      busy_seen <= 1'b0;
      in_sync_seen <= 1'b0;
    end else begin
      busy_seen <= busy_event;
      in_sync_seen <= in_sync_event;
    end
  end

  // Interrupt status and enable, a set wins over a clear
  assign int_set = {codeword_event & (|codeword_count), id_event, framing_event, done_event};
  assign int_clear = write_pulse[WRITE_INT_STATUS] ? write_data[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (register_clear) begin
      int_status <= '0;
    end else begin
      int_status <= (int_status & ~int_clear) | int_set;
    end
  end

  always_ff @(posedge clk) begin
    if (register_clear) begin
      int_enable <= '0;
    end else if (write_pulse[WRITE_INT_ENABLE]) begin
      int_enable <= write_data[3:0];
    end
  end

  assign interrupt = |(int_status & int_enable);

  // Counters, a counter clear wins over an increment
  always_ff @(posedge clk) begin
    if (register_clear || counter_clear) begin
      segments <= '0;
      framing_errors <= '0;
      id_errors <= '0;
      codeword_errors <= '0;
      spill_hop_max <= '0;
      spill_hops <= '0;
    end else begin
      if (done_event) begin
        segments <= segments + 16'd1;
      end
      if (framing_event) begin
        framing_errors <= framing_errors + 16'd1;
      end
      if (id_event) begin
        id_errors <= id_errors + 16'd1;
      end
      if (codeword_event) begin
        codeword_errors <= codeword_errors + 16'(codeword_count);
      end
      if (hop_event) begin
        spill_hops <= spill_hops + 16'd1;
      end
      if (hop_event && hop_event_gap > spill_hop_max) begin
        spill_hop_max <= hop_event_gap;
      end
    end
  end

  // Read port, indexed by word address
  always_comb begin
    case (read_index)
      4'd0: read_value = 32'h4456_4443;
      4'd1: read_value = {31'd0, enable};
      4'd2: read_value = {30'd0, in_sync_seen, busy_seen};
      4'd3: read_value = {28'd0, int_status};
      4'd4: read_value = {28'd0, int_enable};
      4'd5: read_value = {16'd0, format};
      4'd8: read_value = {16'd0, segments};
      4'd9: read_value = {16'd0, framing_errors};
      4'd10: read_value = {16'd0, id_errors};
      4'd11: read_value = {16'd0, codeword_errors};
      4'd12: read_value = {24'd0, spill_hop_max};
      4'd13: read_value = {16'd0, spill_hops};
      default: read_value = '0;
    endcase
  end

endmodule
