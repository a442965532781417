// Sequencer: registers, counters, error status and job control per class.
module slc_seq (
  input  logic         clk,
  input  logic         rst,

  input  logic         core_req,
  input  logic         core_we,
  input  logic [11:0]  core_addr,
  input  logic [31:0]  core_wdata,
  output logic         core_ack,
  output logic [31:0]  core_rdata,

  input  logic         init_done,
  output logic [15:0]  drain_cycles,
  output logic [87:0]  class_slots,
  output logic [6:0]   slab_base,
  output logic [16:0]  map_base,
  output logic [14:0]  bptr_base,
  output logic [7:0]   job_size,
  output logic [10:0]  job_slots,
  output logic [3:0]   src_max_group,

  input  logic [7:0]   eligible,
  input  logic [31:0]  low_group,
  input  logic [31:0]  high_group,

  output logic         take_req,
  output logic [6:0]   take_row,
  output logic         take_dst,
  input  logic         take_done,
  input  logic         take_found,
  input  logic [12:0]  take_slab,

  output logic         job_start,
  output logic [12:0]  start_src,
  output logic [12:0]  start_dst,
  output logic         start_dst_valid,
  input  logic         dest_req,
  output logic         dest_ack,
  output logic         dest_found,
  output logic [12:0]  dest_slab,
  input  logic         job_done,

  input  logic         ev_move,
  input  logic         ev_free_ack,
  input  logic         ev_cancel,
  input  logic         ev_retarget,
  input  logic         ev_release,
  input  logic         ev_reserved,
  input  logic         ev_close,
  input  logic         ev_object_error,
  input  logic         err_valid,
  input  logic [5:0]   err_cause,
  input  logic         err_where,
  input  logic [12:0]  err_slab,
  input  logic [9:0]   err_slot
);

  localparam logic [31:0] ID_VALUE = 32'h534C_4301;

  // REGISTERS
  logic        enable;
  logic [7:0]  class_enable;
  logic [7:0]  class_size [8];
  logic [10:0] class_count [8];
  logic [5:0]  err_bits;
  logic [12:0] where_slab;
  logic [9:0]  where_slot;
  logic [31:0] moves;
  logic [31:0] frees;
  logic [31:0] cancels;
  logic [31:0] retargets;
  logic [31:0] releases;
  logic [31:0] errors;
  logic [31:0] closes;
  logic        busy;
  logic [2:0]  job_class;
  logic        locked;
  logic        write;
  logic [9:0]  word;

  logic [6:0]  unused_request_bits;

  assign unused_request_bits = {core_addr[1:0], core_wdata[31:27]};
  assign locked = enable | busy;
  assign write = core_req & core_we;
  assign word = core_addr[11:2];

  for (genvar c = 0; c < 8; c++) begin : g_class
    assign class_slots[11 * c +: 11] = class_count[c];
  end

  function automatic logic [7:0] reset_size(input int c);
    case (c)
      0: return 8'd32;
      1: return 8'd40;
      2: return 8'd48;
      3: return 8'd64;
      4: return 8'd80;
      5: return 8'd96;
      6: return 8'd112;
      default: return 8'd128;
    endcase
  endfunction

  function automatic logic [10:0] reset_slots(input int c);
    case (c)
      0: return 11'd1024;
      1: return 11'd819;
      2: return 11'd682;
      3: return 11'd512;
      4: return 11'd409;
      5: return 11'd341;
      6: return 11'd292;
      default: return 11'd256;
    endcase
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      enable <= 1'b0;
      class_enable <= '0;
      drain_cycles <= 16'd64;
      src_max_group <= 4'd7;
      slab_base <= '0;
      map_base <= '0;
      bptr_base <= '0;
      for (int c = 0; c < 8; c++) begin
        class_size[c] <= reset_size(c);
        class_count[c] <= reset_slots(c);
      end
    end else if (write) begin
      if (word == 10'h001) begin
        enable <= core_wdata[0];
        class_enable <= core_wdata[15:8];
      end
      if (word == 10'h003)
        drain_cycles <= core_wdata[15:0];
      if (word == 10'h004 && !locked)
        src_max_group <= core_wdata[3:0];
      for (int c = 0; c < 8; c++) begin
        if (word == 10'h008 + 10'(c) && !locked) begin
          class_size[c] <= core_wdata[7:0];
          class_count[c] <= core_wdata[26:16];
        end
      end
      if (word == 10'h010 && !locked)
        slab_base <= core_wdata[6:0];
      if (word == 10'h011 && !locked)
        map_base <= core_wdata[16:0];
      if (word == 10'h012 && !locked)
        bptr_base <= core_wdata[14:0];
    end
  end

  // STATUS AND COUNTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      err_bits <= '0;
      where_slab <= '0;
      where_slot <= '0;
      moves <= '0;
      frees <= '0;
      cancels <= '0;
      retargets <= '0;
      releases <= '0;
      errors <= '0;
      closes <= '0;
    end else begin
      err_bits <= (err_bits & ~((write && word == 10'h014) ? core_wdata[5:0] : 6'd0))
                  | (err_valid ? err_cause : 6'd0) | {1'b0, ev_reserved, 4'd0};
      if (err_valid && err_where) begin
        where_slab <= err_slab;
        where_slot <= err_slot;
      end
      moves <= moves + {31'd0, ev_move};
      frees <= frees + {31'd0, ev_free_ack};
      cancels <= cancels + {31'd0, ev_cancel};
      retargets <= retargets + {31'd0, ev_retarget};
      releases <= releases + {31'd0, ev_release};
      errors <= errors + {31'd0, ev_reserved} + {31'd0, ev_object_error};
      closes <= closes + {31'd0, ev_close};
    end
  end

  // REGISTER READS
  always_ff @(posedge clk) begin
    if (rst) begin
      core_ack <= 1'b0;
    end else begin
      core_ack <= core_req;
    end
    if (core_req) begin
      core_rdata <= '0;
      case (word)
        10'h000: core_rdata <= ID_VALUE;
        10'h001: core_rdata <= {16'd0, class_enable, 7'd0, enable};
        10'h002: core_rdata <= {25'd0, job_class, 2'd0, init_done, busy};
        10'h003: core_rdata <= {16'd0, drain_cycles};
        10'h004: core_rdata <= {28'd0, src_max_group};
        10'h010: core_rdata <= {25'd0, slab_base};
        10'h011: core_rdata <= {15'd0, map_base};
        10'h012: core_rdata <= {17'd0, bptr_base};
        10'h014: core_rdata <= {26'd0, err_bits};
        10'h015: core_rdata <= {6'd0, where_slot, 3'd0, where_slab};
        10'h018: core_rdata <= moves;
        10'h019: core_rdata <= frees;
        10'h01A: core_rdata <= cancels;
        10'h01B: core_rdata <= retargets;
        10'h01C: core_rdata <= releases;
        10'h01D: core_rdata <= errors;
        10'h01E: core_rdata <= closes;
        default: begin
          for (int c = 0; c < 8; c++)
            if (word == 10'h008 + 10'(c))
              core_rdata <= {5'd0, class_count[c], 8'd0, class_size[c]};
        end
      endcase
    end
  end

  // JOB CONTROL
  typedef enum logic [3:0] {
    CTL_IDLE,
    CTL_PICK,
    CTL_TAKE_SOURCE,
    CTL_SETTLE,
    CTL_TAKE_DEST,
    CTL_RUN,
    CTL_DEST_SETTLE,
    CTL_DEST_TAKE
  } control_t;

  control_t    control;
  logic [2:0]  next_class;
  logic [1:0]  settle;
  logic [12:0] source;

  assign busy = (control != CTL_IDLE) & (control != CTL_PICK);
  assign take_req = (control == CTL_TAKE_SOURCE) | (control == CTL_TAKE_DEST) | (control == CTL_DEST_TAKE);
  assign take_dst = (control != CTL_TAKE_SOURCE);
  assign take_row = {job_class, (control == CTL_TAKE_SOURCE) ? low_group[4 * job_class +: 4] : high_group[4 * job_class +: 4]};

  always_ff @(posedge clk) begin
    if (rst) begin
      control <= CTL_IDLE;
      next_class <= '0;
      job_class <= '0;
      job_start <= 1'b0;
      dest_ack <= 1'b0;
    end else begin
      job_start <= 1'b0;
      dest_ack <= 1'b0;
      case (control)
        CTL_IDLE: begin
          if (enable && init_done)
            control <= CTL_PICK;
        end
        CTL_PICK: begin
          next_class <= next_class + 3'd1;
          if (!enable) begin
            control <= CTL_IDLE;
          end else if (eligible[next_class] && class_enable[next_class]) begin
            job_class <= next_class;
            job_size <= class_size[next_class];
            job_slots <= class_count[next_class];
            control <= CTL_TAKE_SOURCE;
          end
        end
        CTL_TAKE_SOURCE: begin
          if (take_done) begin
            source <= take_slab;
            settle <= '0;
            control <= take_found ? CTL_SETTLE : CTL_IDLE;
          end
        end
        CTL_SETTLE: begin
          settle <= settle + 2'd1;
          if (settle == 2'd2)
            control <= CTL_TAKE_DEST;
        end
        CTL_TAKE_DEST: begin
          if (take_done) begin
            job_start <= 1'b1;
            start_src <= source;
            start_dst <= take_slab;
            start_dst_valid <= take_found;
            control <= CTL_RUN;
          end
        end
        CTL_RUN: begin
          settle <= '0;
          if (job_done)
            control <= CTL_IDLE;
          else if (dest_req && !dest_ack)
            control <= CTL_DEST_SETTLE;
        end
        CTL_DEST_SETTLE: begin
          settle <= settle + 2'd1;
          if (settle == 2'd2)
            control <= CTL_DEST_TAKE;
        end
        CTL_DEST_TAKE: begin
          if (take_done) begin
            dest_ack <= 1'b1;
            dest_found <= take_found;
            dest_slab <= take_slab;
            control <= CTL_RUN;
          end
        end
        default: begin
          control <= CTL_IDLE;
        end
      endcase
    end
  end

endmodule
