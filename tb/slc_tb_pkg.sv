// Link formats, memory layout and object contents shared by the slc testbench.
package slc_tb_pkg;

  // LINK OPCODES
  localparam logic [3:0] OP_FREE = 4'd1;
  localparam logic [3:0] OP_CLOSE = 4'd2;
  localparam logic [3:0] OP_MOVE = 4'd1;
  localparam logic [3:0] OP_FREE_ACK = 4'd2;
  localparam logic [3:0] OP_RELEASE = 4'd3;
  localparam int RETARGET_BIT = 48;
  localparam int CANCEL_BIT = 49;

  // REGISTERS
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CTRL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_DRAIN_CYCLES = 12'h00C;
  localparam logic [11:0] REG_SRC_MAX_GROUP = 12'h010;
  localparam logic [11:0] REG_CLASS_CFG = 12'h020;
  localparam logic [11:0] REG_SLAB_BASE = 12'h040;
  localparam logic [11:0] REG_MAP_BASE = 12'h044;
  localparam logic [11:0] REG_BPTR_BASE = 12'h048;
  localparam logic [11:0] REG_ERR_CAUSE = 12'h050;
  localparam logic [11:0] REG_ERR_WHERE = 12'h054;
  localparam logic [11:0] REG_MOVES = 12'h060;
  localparam logic [11:0] REG_FREES = 12'h064;
  localparam logic [11:0] REG_CANCELS = 12'h068;
  localparam logic [11:0] REG_RETARGETS = 12'h06C;
  localparam logic [11:0] REG_RELEASES = 12'h070;
  localparam logic [11:0] REG_ERRORS = 12'h074;
  localparam logic [11:0] REG_CLOSES = 12'h078;
  localparam logic [31:0] ID_VALUE = 32'h534C4301;

  localparam int CAUSE_CRC = 0;
  localparam int CAUSE_READ = 1;
  localparam int CAUSE_WRITE = 2;
  localparam int CAUSE_METADATA = 3;
  localparam int CAUSE_RESERVED = 4;

  localparam int DEFAULT_SIZE [8] = '{32, 40, 48, 64, 80, 96, 112, 128};
  localparam int DEFAULT_SLOTS [8] = '{1024, 819, 682, 512, 409, 341, 292, 256};

  // MEMORY AREAS
  // The three bases keep the areas apart, which the reset values (all zero) would not.
  localparam logic [6:0] SLAB_BASE = 7'h01;
  localparam logic [16:0] MAP_BASE = 17'h00010;
  localparam logic [14:0] BPTR_BASE = 15'h0008;

  localparam int AREA_NONE = 0;
  localparam int AREA_DATA = 1;
  localparam int AREA_MAP = 2;
  localparam int AREA_BPTR = 3;

  function automatic logic [39:0] data_address(int slab);
    return {SLAB_BASE, 13'(slab), 20'h0};
  endfunction

  function automatic logic [39:0] map_address(int slab);
    return {MAP_BASE, 13'(slab), 10'h0};
  endfunction

  function automatic logic [39:0] bptr_address(int slab);
    return {BPTR_BASE, 13'(slab), 12'h0};
  endfunction

  function automatic int area_of(logic [39:0] address);
    if (address[39:33] == SLAB_BASE) return AREA_DATA;
    if (address[39:23] == MAP_BASE) return AREA_MAP;
    if (address[39:25] == BPTR_BASE) return AREA_BPTR;
    return AREA_NONE;
  endfunction

  function automatic int slab_of(logic [39:0] address);
    case (area_of(address))
      AREA_DATA: return int'(address[32:20]);
      AREA_MAP: return int'(address[22:10]);
      AREA_BPTR: return int'(address[24:12]);
      default: return -1;
    endcase
  endfunction

  function automatic int offset_of(logic [39:0] address);
    case (area_of(address))
      AREA_DATA: return int'(address[19:0]);
      AREA_MAP: return int'(address[9:0]);
      AREA_BPTR: return int'(address[11:0]);
      default: return 0;
    endcase
  endfunction

  // MESSAGES
  function automatic logic [63:0] message(logic [3:0] opcode, int handle, int slab, int slot);
    logic [63:0] word;
    word = '0;
    word[63:60] = opcode;
    word[44:32] = 13'(slab);
    word[31:22] = 10'(slot);
    word[21:0] = 22'(handle);
    return word;
  endfunction

  function automatic logic [63:0] close_message(int slab, int cls, int occupancy);
    logic [63:0] word;
    word = message(OP_CLOSE, 0, slab, 0);
    word[58:48] = 11'(occupancy);
    word[47:45] = 3'(cls);
    return word;
  endfunction

  // OBJECT CONTENTS
  function automatic logic [63:0] mix(logic [63:0] value);
    logic [63:0] z;
    z = value + 64'h9E3779B97F4A7C15;
    z = (z ^ (z >> 30)) * 64'hBF58476D1CE4E5B9;
    z = (z ^ (z >> 27)) * 64'h94D049BB133111EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [255:0] raw_beat(logic [63:0] seed, int beat);
    logic [255:0] value;
    for (int lane = 0; lane < 4; lane++) begin
      value[64*lane +: 64] = mix(seed ^ (64'(beat) << 8) ^ 64'(lane));
    end
    return value;
  endfunction

  // CRC-32 of IEEE 802.3 as zlib computes it, over all bytes but the last four
  function automatic logic [31:0] object_crc(logic [63:0] seed, int beats);
    logic [31:0] crc;
    logic [255:0] value;
    crc = 32'hFFFFFFFF;
    for (int beat = 0; beat < beats; beat++) begin
      value = raw_beat(seed, beat);
      for (int index = 0; index < 32; index++) begin
        if (beat == beats - 1 && index >= 28) break;
        crc = crc ^ 32'(value[8*index +: 8]);
        for (int bit_index = 0; bit_index < 8; bit_index++) begin
          crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
        end
      end
    end
    return ~crc;
  endfunction

  function automatic logic [255:0] object_beat(logic [63:0] seed, int beats, logic [31:0] crc, int beat);
    logic [255:0] value;
    value = raw_beat(seed, beat);
    if (beat == beats - 1) value[255:224] = crc;
    return value;
  endfunction

endpackage
