// Power-up of the slc netlist with idle ports, checking that no control output is unknown after both resets.
`timescale 1ns/1ps

module four_state_tb;

  localparam real CLK_PERIOD_NS     = 1.0;
  localparam real REG_CLK_PERIOD_NS = 10.0;
  localparam real RESET_NS          = 30.0;
  localparam int  IDLE_CYCLES       = 300;

  logic         clk = 1'b0;
  logic         reg_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         reg_rst_n = 1'b0;

  wire          m_axi_awvalid;
  wire  [3:0]   m_axi_awid;
  wire  [39:0]  m_axi_awaddr;
  wire  [7:0]   m_axi_awlen;
  wire          m_axi_wvalid;
  wire  [255:0] m_axi_wdata;
  wire  [31:0]  m_axi_wstrb;
  wire          m_axi_wlast;
  wire          m_axi_bready;
  wire          m_axi_arvalid;
  wire  [3:0]   m_axi_arid;
  wire  [39:0]  m_axi_araddr;
  wire  [7:0]   m_axi_arlen;
  wire          m_axi_rready;
  wire          free_ready;
  wire          commit_valid;
  wire  [63:0]  commit_data;
  wire          reg_ack;
  wire  [31:0]  reg_rdata;
  wire  [15:0]  scan_out;

  // CLOCKS
  // Both clocks rise a quarter period late, so the reset release at 30 ns meets no clock edge.
  initial begin
    #(CLK_PERIOD_NS / 4);
    forever begin
      clk = ~clk;
      #(CLK_PERIOD_NS / 2);
    end
  end

  initial begin
    #(REG_CLK_PERIOD_NS / 4);
    forever begin
      reg_clk = ~reg_clk;
      #(REG_CLK_PERIOD_NS / 2);
    end
  end

  // DESIGN
  slc dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .reg_clk       (reg_clk),
    .reg_rst_n     (reg_rst_n),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (1'b1),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (1'b1),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (1'b0),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (4'd0),
    .m_axi_bresp   (2'd0),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (1'b1),
    .m_axi_arid    (m_axi_arid),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_rvalid  (1'b0),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rid     (4'd0),
    .m_axi_rdata   (256'd0),
    .m_axi_rresp   (2'd0),
    .m_axi_rlast   (1'b0),
    .free_valid    (1'b0),
    .free_ready    (free_ready),
    .free_data     (64'd0),
    .commit_valid  (commit_valid),
    .commit_ready  (1'b1),
    .commit_data   (commit_data),
    .reg_req       (1'b0),
    .reg_we        (1'b0),
    .reg_addr      (12'd0),
    .reg_wdata     (32'd0),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // OUTPUT CHECKS
  // Data buses may be unknown while their valid or acknowledge is low, because their flops load only with a
  // transfer and have no reset. scan_out is not checked, because it comes from the last flop of a chain, which
  // has no reset and carries data only in shift mode.
  int samples;
  int failures;
  int reported;  // one bit per checked output

  task automatic expect_known(input int index, input string name, input logic [255:0] value, input int width);
    int unknown_bits;
    unknown_bits = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        unknown_bits++;
      end
    end
    if (unknown_bits > 0) begin
      if (!reported[index]) begin
        $display("FOUR-STATE FAIL %s has %0d of %0d bits unknown at %0.3f ns", name, unknown_bits, width, $realtime);
        reported[index] = 1'b1;
      end
      failures++;
    end
  endtask

  task automatic expect_qualified(input int index, input string name, input logic qualifier,
                                  input logic [255:0] value, input int width);
    if (qualifier === 1'b1) begin
      expect_known(index, name, value, width);
    end
  endtask

  task automatic check_outputs;
    samples++;
    expect_known(0, "m_axi_awvalid", m_axi_awvalid, 1);
    expect_known(1, "m_axi_wvalid", m_axi_wvalid, 1);
    expect_known(2, "m_axi_bready", m_axi_bready, 1);
    expect_known(3, "m_axi_arvalid", m_axi_arvalid, 1);
    expect_known(4, "m_axi_rready", m_axi_rready, 1);
    expect_known(5, "free_ready", free_ready, 1);
    expect_known(6, "commit_valid", commit_valid, 1);
    expect_known(7, "reg_ack", reg_ack, 1);

    expect_qualified(8, "m_axi_awid", m_axi_awvalid, m_axi_awid, 4);
    expect_qualified(9, "m_axi_awaddr", m_axi_awvalid, m_axi_awaddr, 40);
    expect_qualified(10, "m_axi_awlen", m_axi_awvalid, m_axi_awlen, 8);
    expect_qualified(11, "m_axi_wdata", m_axi_wvalid, m_axi_wdata, 256);
    expect_qualified(12, "m_axi_wstrb", m_axi_wvalid, m_axi_wstrb, 32);
    expect_qualified(13, "m_axi_wlast", m_axi_wvalid, m_axi_wlast, 1);
    expect_qualified(14, "m_axi_arid", m_axi_arvalid, m_axi_arid, 4);
    expect_qualified(15, "m_axi_araddr", m_axi_arvalid, m_axi_araddr, 40);
    expect_qualified(16, "m_axi_arlen", m_axi_arvalid, m_axi_arlen, 8);
    expect_qualified(17, "commit_data", commit_valid, commit_data, 64);
    expect_qualified(18, "reg_rdata", reg_ack, reg_rdata, 32);
  endtask

  // SEQUENCE
  // Outputs are sampled on the falling edge of clk, half a cycle after any flop could change them.
  initial begin
    samples = 0;
    failures = 0;

    // Every output comes from a flop, so before the first clock edge they must still be unknown. Anything else
    // means the models do not start from X and the run could not show a fault.
    #(CLK_PERIOD_NS / 8);
    if (!$isunknown({m_axi_awvalid, m_axi_wvalid, m_axi_arvalid, free_ready, commit_valid, reg_ack})) begin
      $display("FOUR-STATE FAIL every control output is known before the first clock edge");
      failures++;
    end

    #(RESET_NS - CLK_PERIOD_NS / 8);
    rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("resets released at %0.3f ns after %0.1f ns low", $realtime, RESET_NS);

    repeat (IDLE_CYCLES) begin
      @(negedge clk);
      check_outputs();
    end

    // A netlist that never leaves reset would pass the checks above, so the group-table clear must have finished.
    if (free_ready !== 1'b1) begin
      $display("FOUR-STATE FAIL free_ready is %b after %0d cycles out of reset", free_ready, IDLE_CYCLES);
      failures++;
    end

    $display("%0d samples after the release, %0d failures", samples, failures);
    if (failures == 0) begin
      $display("FOUR-STATE PASS");
    end else begin
      $display("FOUR-STATE FAIL %0d failures, %0d outputs unknown", failures, $countones(reported));
    end
    $finish;
  end

endmodule
