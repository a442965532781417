// Register-port front: four-phase handshake on reg_clk, toggle handshake into the core clock.
module slc_reg_port (
  // REGISTER CLOCK SIDE
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE CLOCK SIDE
  input  logic        clk,
  input  logic        rst_n,
  input  logic        core_rst,
  input  logic        scan_mode,
  output logic        core_req,    // one-cycle pulse per access
  output logic        core_we,
  output logic [11:0] core_addr,
  output logic [31:0] core_wdata,  // held from core_req until the next access
  input  logic        core_ack,    // one-cycle pulse, in or after the core_req cycle
  input  logic [31:0] core_rdata
);

  // HANDSHAKE RESETS
  // Each side is cleared at once by its own reset and by the other side's reset only through a
  // synchronizer, so that the handshake flops change only at their own clock's edges. The core
  // side is held until the register side has been through its reset, so that a request toggle
  // left on the register side by a core reset is cleared before the core side looks at it.
  logic reg_side_rst_n;
  logic core_side_rst_n;
  logic reg_side_rst;
  logic core_side_rst;

  slc_sync u_reg_reset_sync (
    .clk    (reg_clk),
    .arst_n (reg_rst_n),
    .d      (rst_n),
    .q      (reg_side_rst_n)
  );

  slc_sync u_core_reset_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .d      (reg_side_rst_n),
    .q      (core_side_rst_n)
  );

  assign reg_side_rst = !(reg_side_rst_n || scan_mode);
  assign core_side_rst = !(core_side_rst_n || scan_mode) || core_rst;

  // REQUEST CAPTURE
  logic        request_sampled;
  logic        request_toggle;
  logic        pending;
  logic        held_we;
  logic [11:0] held_addr;
  logic [31:0] held_wdata;
  logic        acknowledge_synced;
  logic        acknowledged;
  logic        accept;
  logic        complete;

  assign accept = request_sampled && !pending && !acknowledged;
  assign complete = pending && (acknowledge_synced == request_toggle);

  always_ff @(posedge reg_clk) begin
    request_sampled <= reg_req;
  end

  always_ff @(posedge reg_clk) begin
    if (accept) begin
      held_we <= reg_we;
      held_addr <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  always_ff @(posedge reg_clk) begin
    if (reg_side_rst) begin
      request_toggle <= 1'b0;
      pending <= 1'b0;
    end else if (accept) begin
      request_toggle <= !request_toggle;
      pending <= 1'b1;
    end else if (complete) begin
      pending <= 1'b0;
    end
  end

  // ACKNOWLEDGE AND READ DATA
  logic        acknowledge_toggle;
  logic [31:0] read_hold;

  // One stage more than the reset synchronizers, so that a reset from the other side arrives
  // no later than the toggle change that it causes.
  slc_sync #(
    .STAGES (3)
  ) u_acknowledge_sync (
    .clk    (reg_clk),
    .arst_n (reg_rst_n),
    .d      (acknowledge_toggle),
    .q      (acknowledge_synced)
  );

  always_ff @(posedge reg_clk) begin
    if (reg_side_rst) begin
      acknowledged <= 1'b0;
    end else if (complete) begin
      acknowledged <= 1'b1;
    end else if (!request_sampled) begin
      acknowledged <= 1'b0;
    end
  end

  // The synchronous reset clears acknowledged only at the next reg_clk edge, so the output is
  // also gated by the reset synchronizer, which falls at once on reg_rst_n and at a reg_clk edge
  // after rst_n.
  assign reg_ack = acknowledged && !reg_side_rst;

  // read_hold crosses from clk here, qualified by u_acknowledge_sync.
  always_ff @(posedge reg_clk) begin
    if (complete) begin
      reg_rdata <= read_hold;
    end
  end

  // CORE REQUEST
  logic request_synced;
  logic request_seen;
  logic busy;
  logic start;

  slc_sync #(
    .STAGES (3)
  ) u_request_sync (
    .clk    (clk),
    .arst_n (rst_n),
    .d      (request_toggle),
    .q      (request_synced)
  );

  // request_seen is held at 0 through a reset, so a request sent by the register side
  // before the core side is released still starts afterwards.
  assign start = (request_synced != request_seen) && !busy;

  always_ff @(posedge clk) begin
    if (core_side_rst) begin
      request_seen <= 1'b0;
      busy <= 1'b0;
      core_req <= 1'b0;
    end else begin
      core_req <= start;
      if (start) begin
        request_seen <= request_synced;
        busy <= 1'b1;
      end else if (core_ack) begin
        busy <= 1'b0;
      end
    end
  end

  // The held fields cross from reg_clk here, qualified by u_request_sync.
  always_ff @(posedge clk) begin
    if (start) begin
      core_we <= held_we;
      core_addr <= held_addr;
      core_wdata <= held_wdata;
    end
  end

  // CORE ACKNOWLEDGE
  // A core_ack outside busy is dropped. It can only answer an access that a reset cut off.
  always_ff @(posedge clk) begin
    if (core_side_rst) begin
      acknowledge_toggle <= 1'b0;
    end else if (busy && core_ack) begin
      acknowledge_toggle <= !acknowledge_toggle;
    end
  end

  always_ff @(posedge clk) begin
    if (busy && core_ack) begin
      read_hold <= core_rdata;
    end
  end

endmodule
