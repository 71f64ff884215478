// Read-out unit testbench

`timescale 1ns/1ps

module io_readout_tb;

  localparam int MAX_SEGMENTS = 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #3.5 clk = ~clk;

  // Expected data from the model
  logic [18:0]  descriptors [MAX_SEGMENTS];
  logic [127:0] tiles [MAX_SEGMENTS * 256];
  logic [87:0]  fs_words [MAX_SEGMENTS * 256];
  int           segment_count;
  int           fs_count;
  int           segment_end [MAX_SEGMENTS];

  // Tile buffer pair
  logic        tb_en [2];
  logic        tb_we [2];
  logic [7:0]  tb_addr [2];
  logic [63:0] tb_wdata;
  logic [63:0] tb_mask;
  logic [63:0] tb_rdata [2];

  for (genvar half = 0; half < 2; half++) begin : buffer
    dvdec_sram_256x64 tile_buffer (
      .clk   (clk),
      .rst_n (rst_n),
      .en    (tb_en[half]),
      .we    (tb_we[half]),
      .addr  (tb_addr[half]),
      .wdata (tb_wdata),
      .mask  (tb_mask),
      .rdata (tb_rdata[half])
    );
  end

  // Hand-off from a stand-in for stage 3
  logic        tile_ready;
  logic        prod_half;
  logic        prod_done;
  logic [18:0] prod_desc;
  logic        tile_valid;
  logic        cons_half;
  logic        tile_done;
  logic [18:0] tile_desc;

  dvdec_pingpong #(.WIDTH(19)) handoff (
    .clk        (clk),
    .rst_n      (rst_n),
    .prod_ready (tile_ready),
    .prod_half  (prod_half),
    .prod_done  (prod_done),
    .prod_desc  (prod_desc),
    .cons_valid (tile_valid),
    .cons_half  (cons_half),
    .cons_done  (tile_done),
    .cons_desc  (tile_desc)
  );

  // Read-out and output skid buffer
  logic        tb_rd_en;
  logic [7:0]  tb_rd_addr;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic [23:0] out_addr;
  logic        out_last;
  logic        seg_done;
  logic        busy;
  logic        fs_valid;
  logic        fs_ready;
  logic        fs_last;
  logic [87:0] fs_word;

  dvdec_readout dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .tile_valid (tile_valid),
    .tile_desc  (tile_desc),
    .tile_done  (tile_done),
    .tb_rd_en   (tb_rd_en),
    .tb_rd_addr (tb_rd_addr),
    .tb_rd_data (tb_rdata[cons_half]),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .out_data   (out_data),
    .out_addr   (out_addr),
    .out_last   (out_last),
    .fs_valid   (fs_valid),
    .fs_ready   (fs_ready),
    .fs_last    (fs_last),
    .seg_done   (seg_done),
    .busy       (busy)
  );

  dvdec_skid #(.WIDTH(89)) output_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (out_valid),
    .in_ready  (out_ready),
    .in_data   ({out_last, out_addr, out_data}),
    .out_valid (fs_valid),
    .out_ready (fs_ready),
    .out_data  ({fs_last, fs_word})
  );

  // Route the producer's writes and the read-out's reads to their halves
  logic       write_en;
  logic [7:0] write_addr;
  int         errors = 0;

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      tb_en[half] = 1'b0;
      tb_we[half] = 1'b0;
      tb_addr[half] = '0;
      if (write_en && prod_half == half[0]) begin
        tb_en[half] = 1'b1;
        tb_we[half] = 1'b1;
        tb_addr[half] = write_addr;
      end else if (tb_rd_en && cons_half == half[0]) begin
        tb_en[half] = 1'b1;
        tb_addr[half] = tb_rd_addr;
      end
    end
  end

  always @(posedge clk) begin
    if (write_en && tb_rd_en && prod_half == cons_half) begin
      $display("ERROR: write and read-out on one half at %0t", $time);
      errors++;
    end
    if (tb_rd_en && !tile_valid) begin
      $display("ERROR: read of a half that is not full at %0t", $time);
      errors++;
    end
  end

  // Fill one half per segment with random gaps
  int produced = 0;
  int write_gap;

  initial begin
    write_en = 1'b0;
    write_addr = '0;
    prod_done = 1'b0;
    prod_desc = '0;
    wait (rst_n);
    while (produced < segment_count) begin
      @(negedge clk);
      prod_done = 1'b0;
      if (tile_ready) begin
        for (int w = 0; w < 256; w++) begin
          while (($urandom % 100) < write_gap) begin
            write_en = 1'b0;
            @(negedge clk);
          end
          write_en = 1'b1;
          write_addr = 8'(w);
          tb_mask = tiles[256 * produced + w][127:64];
          tb_wdata = tiles[256 * produced + w][63:0];
          @(negedge clk);
        end
        write_en = 1'b0;
        prod_desc = descriptors[produced];
        prod_done = 1'b1;
        produced++;
      end
    end
    @(negedge clk);
    prod_done = 1'b0;
  end

  // Sink with random stalls, and optionally a long stall on each segment's last word
  int ready_rate;
  int last_hold;
  int hold_left = 0;
  int held_word = -1;
  int held_segments = 0;
  int received = 0;
  int segments_done = 0;
  int first_out;
  int last_out;
  int cycle = 0;

  always @(negedge clk) begin
    if (last_hold > 0 && fs_valid && fs_last && held_word != received) begin
      held_word = received;
      hold_left = last_hold;
      held_segments++;
    end
    if (hold_left > 0) begin
      fs_ready = 1'b0;
      hold_left--;
    end else begin
      fs_ready = ($urandom % 100) < ready_rate;
    end
  end

  always @(posedge clk) begin
    cycle++;
    if (seg_done) begin
      if (segments_done >= segment_count || received != segment_end[segments_done]) begin
        $display("ERROR: seg_done after %0d words taken on fs_", received);
        errors++;
      end
      segments_done++;
    end
    if (segments_done < segment_count && received == segment_end[segments_done] && !seg_done) begin
      $display("ERROR: no seg_done in the cycle after word %0d was taken", received - 1);
      errors++;
    end
    if ((fs_valid || out_valid) && busy !== 1'b1) begin
      $display("ERROR: busy low with a word %s at %0t", fs_valid ? "held on fs_" : "in the queue", $time);
      errors++;
    end
    if (fs_valid && fs_ready) begin
      if (received >= fs_count) begin
        $display("ERROR: output word %0d beyond the model's %0d", received, fs_count);
        errors++;
      end else if (fs_word !== fs_words[received]) begin
        $display("ERROR: output word %0d addr %h data %h, model addr %h data %h", received,
                 fs_word[87:64], fs_word[63:0], fs_words[received][87:64], fs_words[received][63:0]);
        errors++;
      end
      if (received == 0) first_out = cycle;
      last_out = cycle;
      received++;
    end
  end

  task automatic load(input string key, output string path);
    if (!$value$plusargs({key, "=%s"}, path)) begin
      $display("FAIL io_readout: no +%s= file", key);
      $fatal(1);
    end
  endtask

  string path;
  int    total;

  initial begin
    for (int i = 0; i < MAX_SEGMENTS; i++) descriptors[i] = 'x;
    for (int i = 0; i < MAX_SEGMENTS * 256; i++) fs_words[i] = 'x;
    load("descriptor", path);
    $readmemh(path, descriptors);
    load("tiles", path);
    $readmemh(path, tiles);
    load("fs", path);
    $readmemh(path, fs_words);
    if (!$value$plusargs("ready=%d", ready_rate)) ready_rate = 70;
    if (!$value$plusargs("gap=%d", write_gap)) write_gap = 0;
    if (!$value$plusargs("last_hold=%d", last_hold)) last_hold = 0;
    segment_count = 0;
    while (segment_count < MAX_SEGMENTS && !$isunknown(descriptors[segment_count])) segment_count++;
    fs_count = 0;
    while (fs_count < MAX_SEGMENTS * 256 && !$isunknown(fs_words[fs_count])) fs_count++;
    total = 0;
    for (int n = 0; n < segment_count; n++) begin
      total += descriptors[n][4:0] != 0 ? 256 : 240;
      segment_end[n] = total;
    end
    if (segment_count == 0 || total != fs_count) begin
      $display("FAIL io_readout: %0d segments, %0d output words for %0d expected", segment_count, fs_count, total);
      $fatal(1);
    end
    $display("io_readout: %0d segments, %0d words, sink ready %0d%%, write gaps %0d%%, last word held %0d cycles",
             segment_count, fs_count, ready_rate, write_gap, last_hold);

    repeat (3) @(posedge clk);
    if (out_valid !== 1'b0 || fs_valid !== 1'b0 || tb_rd_en !== 1'b0) begin
      $display("ERROR: output active in reset");
      errors++;
    end
    @(negedge clk);
    rst_n = 1'b1;

    wait (received == fs_count || cycle > 300 * fs_count / ready_rate + (1000 + last_hold) * segment_count);
    repeat (20) @(posedge clk);
    if (received != fs_count || segments_done != segment_count) begin
      $display("ERROR: %0d of %0d words, %0d of %0d seg_done pulses", received, fs_count, segments_done, segment_count);
      errors++;
    end
    if (busy !== 1'b0) begin
      $display("ERROR: busy after the last word");
      errors++;
    end
    if (last_hold > 0 && held_segments != segment_count) begin
      $display("ERROR: the last word of %0d of %0d segments was held", held_segments, segment_count);
      errors++;
    end
    $display("io_readout: %0d cycles from first to last word, %0.1f per segment",
             last_out - first_out, real'(last_out - first_out) / segment_count);
    if (errors == 0) begin
      $display("PASS io_readout (%0d segments, %0d words)", segments_done, received);
    end else begin
      $display("FAIL io_readout (%0d errors)", errors);
      $fatal(1);
    end
    $finish;
  end

endmodule
