// Shifts a pseudo-random pattern through every scan chain of the slc netlist and checks it at scan_out.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam real SHIFT_PERIOD_NS = 10.0;
  localparam int  CHAINS          = 16;
  localparam int  MAX_CYCLES      = 4096;
  localparam int  EXTRA_CYCLES    = 128;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // CHAIN TABLE
  // Each word from the chain walk holds the inversion parity in bit 31 and the number of flops below it.
  logic [31:0] chain_table [CHAINS];
  int          chain_length [CHAINS];
  logic        chain_parity [CHAINS];
  string       table_file;
  int          seed;

  // PATTERN
  logic [MAX_CYCLES-1:0] applied [CHAINS];
  logic [30:0]           lfsr [CHAINS];

  // Both clocks shift at 100 MHz in phase. Every chain keeps to one clock.
  always #(SHIFT_PERIOD_NS / 2) clk = ~clk;

  // DESIGN
  // Resets are driven released, and scan_mode holds them released inside the block in any case.
  slc dut (
    .clk           (clk),
    .rst_n         (1'b1),
    .reg_clk       (clk),
    .reg_rst_n     (1'b1),
    .m_axi_awvalid (),
    .m_axi_awready (1'b1),
    .m_axi_awid    (),
    .m_axi_awaddr  (),
    .m_axi_awlen   (),
    .m_axi_wvalid  (),
    .m_axi_wready  (1'b1),
    .m_axi_wdata   (),
    .m_axi_wstrb   (),
    .m_axi_wlast   (),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (),
    .m_axi_bid     (4'd0),
    .m_axi_bresp   (2'd0),
    .m_axi_arvalid (),
    .m_axi_arready (1'b1),
    .m_axi_arid    (),
    .m_axi_araddr  (),
    .m_axi_arlen   (),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (),
    .m_axi_rid     (4'd0),
    .m_axi_rdata   (256'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .free_valid    (1'b0),
    .free_ready    (),
    .free_data     (64'd0),
    .commit_valid  (),
    .commit_ready  (1'b1),
    .commit_data   (),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (),
    .reg_rdata     (),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // SHIFT
  // scan_out is sampled on the falling edge, before the next bit is driven. After rising edge m a chain of
  // length L shows the bit that was driven before rising edge m - L + 1.
  int cycles;
  int longest;
  int checked [CHAINS];
  int wrong [CHAINS];
  int failures;
  logic expected;

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("SCAN-SHIFT FAIL no +chains=FILE given");
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_table[chain] = 'x;
    end
    $readmemh(table_file, chain_table);

    failures = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(chain_table[chain])) begin
        $display("SCAN-SHIFT FAIL %s has no entry for chain %0d", table_file, chain);
        failures++;
        chain_table[chain] = 32'd0;
      end
      chain_length[chain] = chain_table[chain][30:0];
      chain_parity[chain] = chain_table[chain][31];
      longest = (chain_length[chain] > longest) ? chain_length[chain] : longest;
      lfsr[chain] = 31'(seed * 32'h9e3779b1 + chain * 32'h85ebca6b) | 31'd1;
      checked[chain] = 0;
      wrong[chain] = 0;
    end

    // The longest chain passes EXTRA_CYCLES pattern bits, and every shorter one more. Until the first pattern
    // bit arrives a chain shows its power-up X, so a chain longer than its table entry cannot pass.
    cycles = longest + EXTRA_CYCLES;
    if (cycles > MAX_CYCLES) begin
      $display("SCAN-SHIFT FAIL %0d shift cycles exceed the testbench limit of %0d", cycles, MAX_CYCLES);
      $finish;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      applied[chain][0] = lfsr[chain][0];
      scan_in[chain] = lfsr[chain][0];
    end

    for (int edge_count = 1; edge_count < cycles; edge_count++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (edge_count >= chain_length[chain]) begin
          expected = applied[chain][edge_count - chain_length[chain]] ^ chain_parity[chain];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (wrong[chain] == 0) begin
              $display("SCAN-SHIFT FAIL chain %0d gives %b after edge %0d, expected %b", chain, scan_out[chain],
                       edge_count, expected);
            end
            wrong[chain]++;
          end
        end

        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        applied[chain][edge_count] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %2d  length %4d  parity %0d  bits checked %4d  wrong %4d", chain, chain_length[chain],
               chain_parity[chain], checked[chain], wrong[chain]);
      if (wrong[chain] > 0 || checked[chain] < EXTRA_CYCLES) begin
        failures++;
      end
    end
    $display("%0d shift cycles at %0.1f ns", cycles, SHIFT_PERIOD_NS);
    if (failures == 0) begin
      $display("SCAN-SHIFT PASS");
    end else begin
      $display("SCAN-SHIFT FAIL %0d chains", failures);
    end
    $finish;
  end

endmodule
