`timescale 1ns/1ps
module scan_flush_tb;

  localparam int CHAINS = 8;
  localparam int EXTRA = 64;
  localparam int MAX_BITS = 8192;

  logic clk_core = 1'b0;
  logic clk_rx = 1'b0;
  logic clk_fab = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_rx_n = 1'b1;
  logic rst_fab_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;
  wire  [191:0] mo_data;
  wire  [8:0] mo_gate;
  wire  mo_valid;
  wire  [31:0] ahb_hrdata;
  wire  ahb_hreadyout;
  wire  ahb_hresp;

  pru dut (
    .clk_core(clk_core), .clk_rx(clk_rx), .clk_fab(clk_fab), .scan_clk(scan_clk),
    .rst_core_n(rst_core_n), .rst_rx_n(rst_rx_n), .rst_fab_n(rst_fab_n),
    .test_mode(test_mode), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out),
    .rx_h_i(14'd0), .rx_h_q(14'd0), .rx_v_i(14'd0), .rx_v_q(14'd0),
    .rx_valid(1'b0), .rx_burst(1'b0), .rx_dwell(1'b0),
    .mo_data(mo_data), .mo_gate(mo_gate), .mo_valid(mo_valid), .mo_ready(1'b1),
    .ahb_hsel(1'b0), .ahb_hwrite(1'b0), .ahb_hready(1'b1), .ahb_haddr(12'd0), .ahb_htrans(2'd0),
    .ahb_hsize(3'd0), .ahb_hwdata(32'd0), .ahb_hrdata(ahb_hrdata), .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp)
  );

  // One pseudo-random bit stream per chain, shifted in on falling edges and expected back length cycles later.
  int length [CHAINS];
  bit pattern [CHAINS][MAX_BITS];
  int errors [CHAINS];
  int seen [CHAINS];
  int longest;
  int failed;
  int lfsr;

  initial begin
    failed = 0;
    longest = 0;
    for (int c = 0; c < CHAINS; c++) begin
      string name;
      int given;
      name = $sformatf("length%0d=%%d", c);
      given = 0;
      if ($value$plusargs(name, given)) length[c] = given;
      else length[c] = 0;
      if (length[c] <= 0) begin
        $fatal(1, "scan_flush: no length given for chain %0d", c);
      end
      if (length[c] > longest) longest = length[c];
      if (length[c] + EXTRA > MAX_BITS) begin
        $fatal(1, "scan_flush: chain %0d is longer than the testbench holds", c);
      end
      errors[c] = 0;
      seen[c] = 0;
    end

    lfsr = 32'h1d872b41;
    for (int t = 0; t < longest + EXTRA; t++) begin
      #10 scan_clk = 1'b0;
      for (int c = 0; c < CHAINS; c++) begin
        lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
        pattern[c][t] = lfsr[0];
        scan_in[c] = lfsr[0];
      end
      #10 scan_clk = 1'b1;
      #5;
      for (int c = 0; c < CHAINS; c++) begin
        // After t + 1 rising edges, bit t + 1 - length of the stream stands at scan_out.
        if (t + 1 >= length[c]) begin
          seen[c]++;
          if (scan_out[c] !== pattern[c][t + 1 - length[c]]) begin
            if (errors[c] < 4) $display("scan_flush: chain %0d cycle %0d: scan_out %b, expected %b",
                                        c, t + 1, scan_out[c], pattern[c][t + 1 - length[c]]);
            errors[c]++;
          end
        end
      end
      #5;
    end

    for (int c = 0; c < CHAINS; c++) begin
      if (errors[c] || seen[c] < EXTRA) begin
        $display("scan_flush: chain %0d of %0d flops: BROKEN, %0d of %0d bits wrong", c, length[c], errors[c], seen[c]);
        failed++;
      end else begin
        $display("scan_flush: chain %0d of %0d flops: %0d bits shifted through", c, length[c], seen[c]);
      end
    end
    if (failed) begin
      $display("scan_flush: FAILED, %0d broken chains", failed);
      $fatal(1, "scan_flush: broken chain");
    end
    $display("scan_flush: PASSED");
    $finish;
  end

endmodule
