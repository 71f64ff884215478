// Register block

module dvdec_regs (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  // The AXI reset pin drives both a reset and a clear synchronizer on purpose
  /* verilator lint_off SYNCASYNCNET */
  input  logic        axi_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        test_mode,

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
  input  logic        in_sync,

  input  logic [11:0] s_axi_awaddr,
  input  logic [2:0]  s_axi_awprot,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic [2:0]  s_axi_arprot,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic        irq
);

  logic        core_clear;
  logic        axi_clear;
  // The AXI reset also stops the write strobe through D
  /* verilator lint_off SYNCASYNCNET */
  logic        axi_reset_n;
  /* verilator lint_on SYNCASYNCNET */
  logic [4:0]  write_enable;
  logic [15:0] write_data;
  logic [3:0]  read_index;
  logic [31:0] read_value;
  logic        core_reset;
  logic        interrupt;

  // Clears and resets
  dvdec_clear_sync core_clear_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .clear     (core_clear)
  );

  dvdec_clear_sync axi_clear_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .clear     (axi_clear)
  );

  dvdec_reset_sync axi_reset_sync (
    .clk       (axi_clk),
    .rst_n_in  (axi_rst_n),
    .test_mode (test_mode),
    .rst_n_out (axi_reset_n)
  );

  // Registers in clk
  dvdec_regs_file file (
    .clk           (clk),
    .clear         (core_clear),
    .write_enable  (write_enable),
    .write_data    (write_data),
    .read_index    (read_index),
    .read_value    (read_value),
    .reset_active  (core_reset),
    .interrupt     (interrupt),
    .format        (format),
    .enable        (enable),
    .seg_done      (seg_done),
    .framing_error (framing_error),
    .id_error      (id_error),
    .cw_err_valid  (cw_err_valid),
    .cw_err_count  (cw_err_count),
    .hop_pulse     (hop_pulse),
    .hop_gap       (hop_gap),
    .busy          (busy),
    .in_sync       (in_sync)
  );

  // AXI4-Lite slave in axi_clk
  dvdec_regs_axi axi (
    .axi_clk       (axi_clk),
    .rst_n         (axi_reset_n),
    .clear         (axi_clear),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awprot  (s_axi_awprot),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arprot  (s_axi_arprot),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .irq           (irq),
    .write_enable  (write_enable),
    .write_data    (write_data),
    .read_index    (read_index),
    .read_value    (read_value),
    .core_reset    (core_reset),
    .interrupt     (interrupt)
  );

endmodule
