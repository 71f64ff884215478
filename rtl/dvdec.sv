// DV segment decoder

module dvdec #(
  parameter int LANES = 3
) (
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  // Scan enable and inputs reach the flops only when the chains are stitched after placement
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  scan_out,

  input  logic [31:0] in_data,
  input  logic        in_valid,
  output logic        in_ready,
  input  logic        in_last,
  input  logic [3:0]  in_stream,

  output logic [63:0] fs_data,
  output logic [23:0] fs_addr,
  output logic        fs_valid,
  input  logic        fs_ready,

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

  localparam int DESC = 19;

  logic            core_rst_n;

  logic            word_valid;
  logic            word_ready;
  logic [36:0]     word;

  logic [15:0]     format;
  logic            enable;

  logic            seg_prod_ready;
  logic            seg_prod_half;
  logic            seg_prod_done;
  logic [DESC-1:0] seg_prod_desc;
  logic            seg_cons_valid;
  logic            seg_cons_half;
  logic            seg_cons_done;
  logic [DESC-1:0] seg_cons_desc;

  logic            sb_we;
  logic [6:0]      sb_addr;
  logic [31:0]     sb_wdata;
  logic            sb_rd_en;
  logic [6:0]      sb_rd_addr;
  logic [31:0]     sb_rd_data;
  logic [31:0]     sb_rdata [2];
  logic [479:0]    hdr_bank;

  logic            ev_prod_ready;
  logic            ev_prod_half;
  logic            ev_prod_done;
  logic [DESC-1:0] ev_prod_desc;
  logic            ev_cons_valid;
  logic            ev_cons_half;
  logic            ev_cons_done;
  logic [DESC-1:0] ev_cons_desc;

  logic            es_we;
  logic [7:0]      es_addr;
  logic [63:0]     es_wdata;
  logic [63:0]     es_mask;
  logic            es_rd_en;
  logic [7:0]      es_rd_addr;
  logic [63:0]     es_rd_data;
  logic [63:0]     es_rdata [2];

  logic            tile_prod_ready;
  logic            tile_prod_half;
  logic            tile_prod_done;
  logic [DESC-1:0] tile_prod_desc;
  logic            tile_cons_valid;
  logic            tile_cons_half;
  logic            tile_cons_done;
  logic [DESC-1:0] tile_cons_desc;

  logic            tb_we;
  logic [7:0]      tb_addr;
  logic [63:0]     tb_wdata;
  logic [63:0]     tb_mask;
  logic            tb_rd_en;
  logic [7:0]      tb_rd_addr;
  logic [63:0]     tb_rd_data;
  logic [63:0]     tb_rdata [2];

  logic            out_valid;
  logic            out_ready;
  logic [88:0]     out_word;
  logic            fs_last;

  logic            framing_error;
  logic            id_error;
  logic            in_sync;
  logic            cw_err_valid;
  logic [4:0]      cw_err_count;
  logic            hop_pulse;
  logic [7:0]      hop_gap;
  logic            seg_done;
  logic            writer_busy;
  logic            stage2_busy;
  logic            stage3_busy;
  logic            readout_busy;
  logic            busy;

  // Core reset
  dvdec_reset_sync core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = 8'd0;

  // Stream input
  dvdec_skid #(
    .WIDTH (37)
  ) in_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .in_data   ({in_stream, in_last, in_data}),
    .out_valid (word_valid),
    .out_ready (word_ready),
    .out_data  (word)
  );

  // Stage 1
  dvdec_seg_writer writer (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .in_valid      (word_valid),
    .in_ready      (word_ready),
    .in_data       (word[31:0]),
    .in_last       (word[32]),
    .in_stream     (word[36:33]),
    .format        (format),
    .enable        (enable),
    .prod_ready    (seg_prod_ready),
    .prod_half     (seg_prod_half),
    .prod_done     (seg_prod_done),
    .prod_desc     (seg_prod_desc),
    .sb_we         (sb_we),
    .sb_addr       (sb_addr),
    .sb_wdata      (sb_wdata),
    .hdr_rd_half   (seg_cons_half),
    .hdr_rd_bank   (hdr_bank),
    .framing_error (framing_error),
    .id_error      (id_error),
    .in_sync       (in_sync),
    .busy          (writer_busy)
  );

  dvdec_pingpong #(
    .WIDTH (DESC)
  ) seg_pingpong (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .prod_ready (seg_prod_ready),
    .prod_half  (seg_prod_half),
    .prod_done  (seg_prod_done),
    .prod_desc  (seg_prod_desc),
    .cons_valid (seg_cons_valid),
    .cons_half  (seg_cons_half),
    .cons_done  (seg_cons_done),
    .cons_desc  (seg_cons_desc)
  );

  // Segment buffers
  // The writer and stage 2 always hold different halves, so each macro has one master at a time.
  for (genvar half = 0; half < 2; half++) begin : segment_buffer
    logic write;
    logic read;

    assign write = sb_we & (seg_prod_half == half[0]);
    assign read = sb_rd_en & (seg_cons_half == half[0]);

    dvdec_sram_256x32 sram (
      .clk   (clk),
      .rst_n (core_rst_n),
      .en    (write | read),
      .we    (write),
      .addr  (write ? {1'b0, sb_addr} : {1'b0, sb_rd_addr}),
      .wdata (sb_wdata),
      .mask  (32'hffff_ffff),
      .rdata (sb_rdata[half])
    );
  end

  assign sb_rd_data = sb_rdata[seg_cons_half];

  // Stage 2
  dvdec_stage2 #(
    .LANES (LANES)
  ) stage2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .seg_valid    (seg_cons_valid),
    .seg_half     (seg_cons_half),
    .seg_desc     (seg_cons_desc),
    .seg_done     (seg_cons_done),
    .ev_ready     (ev_prod_ready),
    .ev_half      (ev_prod_half),
    .ev_done      (ev_prod_done),
    .ev_desc      (ev_prod_desc),
    .sb_rd_en     (sb_rd_en),
    .sb_rd_addr   (sb_rd_addr),
    .sb_rd_data   (sb_rd_data),
    .hdr_bank     (hdr_bank),
    .es_we        (es_we),
    .es_addr      (es_addr),
    .es_wdata     (es_wdata),
    .es_mask      (es_mask),
    .cw_err_valid (cw_err_valid),
    .cw_err_count (cw_err_count),
    .hop_pulse    (hop_pulse),
    .hop_gap      (hop_gap),
    .busy         (stage2_busy)
  );

  dvdec_pingpong #(
    .WIDTH (DESC)
  ) event_pingpong (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .prod_ready (ev_prod_ready),
    .prod_half  (ev_prod_half),
    .prod_done  (ev_prod_done),
    .prod_desc  (ev_prod_desc),
    .cons_valid (ev_cons_valid),
    .cons_half  (ev_cons_half),
    .cons_done  (ev_cons_done),
    .cons_desc  (ev_cons_desc)
  );

  // Event stores
  for (genvar half = 0; half < 2; half++) begin : event_store
    logic write;
    logic read;

    assign write = es_we & (ev_prod_half == half[0]);
    assign read = es_rd_en & (ev_cons_half == half[0]);

    dvdec_sram_256x64 sram (
      .clk   (clk),
      .rst_n (core_rst_n),
      .en    (write | read),
      .we    (write),
      .addr  (write ? es_addr : es_rd_addr),
      .wdata (es_wdata),
      .mask  (es_mask),
      .rdata (es_rdata[half])
    );
  end

  assign es_rd_data = es_rdata[ev_cons_half];

  // Stage 3
  dvdec_stage3 stage3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .test_mode  (test_mode),
    .ev_valid   (ev_cons_valid),
    .ev_desc    (ev_cons_desc),
    .ev_done    (ev_cons_done),
    .es_rd_en   (es_rd_en),
    .es_rd_addr (es_rd_addr),
    .es_rd_data (es_rd_data),
    .tile_ready (tile_prod_ready),
    .tile_done  (tile_prod_done),
    .tile_desc  (tile_prod_desc),
    .tb_we      (tb_we),
    .tb_addr    (tb_addr),
    .tb_wdata   (tb_wdata),
    .tb_mask    (tb_mask),
    .busy       (stage3_busy)
  );

  dvdec_pingpong #(
    .WIDTH (DESC)
  ) tile_pingpong (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .prod_ready (tile_prod_ready),
    .prod_half  (tile_prod_half),
    .prod_done  (tile_prod_done),
    .prod_desc  (tile_prod_desc),
    .cons_valid (tile_cons_valid),
    .cons_half  (tile_cons_half),
    .cons_done  (tile_cons_done),
    .cons_desc  (tile_cons_desc)
  );

  // Tile buffers
  for (genvar half = 0; half < 2; half++) begin : tile_buffer
    logic write;
    logic read;

    assign write = tb_we & (tile_prod_half == half[0]);
    assign read = tb_rd_en & (tile_cons_half == half[0]);

    dvdec_sram_256x64 sram (
      .clk   (clk),
      .rst_n (core_rst_n),
      .en    (write | read),
      .we    (write),
      .addr  (write ? tb_addr : tb_rd_addr),
      .wdata (tb_wdata),
      .mask  (tb_mask),
      .rdata (tb_rdata[half])
    );
  end

  assign tb_rd_data = tb_rdata[tile_cons_half];

  // Stage 4
  dvdec_readout readout (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .tile_valid (tile_cons_valid),
    .tile_desc  (tile_cons_desc),
    .tile_done  (tile_cons_done),
    .tb_rd_en   (tb_rd_en),
    .tb_rd_addr (tb_rd_addr),
    .tb_rd_data (tb_rd_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_word[63:0]),
    .out_addr   (out_word[87:64]),
    .out_last   (out_word[88]),
    .fs_valid   (fs_valid),
    .fs_ready   (fs_ready),
    .fs_last    (fs_last),
    .seg_done   (seg_done),
    .busy       (readout_busy)
  );

  // The last-word flag rides with the word so that a segment ends on its fs_ transfer
  dvdec_skid #(
    .WIDTH (89)
  ) out_skid (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .in_valid  (out_valid),
    .in_ready  (out_ready),
    .in_data   (out_word),
    .out_valid (fs_valid),
    .out_ready (fs_ready),
    .out_data  ({fs_last, fs_addr, fs_data})
  );

  // Registers
  assign busy = writer_busy | seg_cons_valid | ev_cons_valid | tile_cons_valid | stage2_busy | stage3_busy | readout_busy;

  dvdec_regs regs (
    .clk           (clk),
    .axi_clk       (axi_clk),
    .rst_n         (rst_n),
    .axi_rst_n     (axi_rst_n),
    .test_mode     (test_mode),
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
    .in_sync       (in_sync),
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
    .irq           (irq)
  );

endmodule
