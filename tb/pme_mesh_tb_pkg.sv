`timescale 1ns/1ps

// Register map, status fields and stream records of the pme_mesh testbench
package pme_mesh_tb_pkg;

  // register offsets
  localparam logic [11:0] ADDR_CTRL       = 12'h000;
  localparam logic [11:0] ADDR_STATUS     = 12'h004;
  localparam logic [11:0] ADDR_ATOM_COUNT = 12'h008;
  localparam logic [11:0] ADDR_PROGRESS   = 12'h00C;
  localparam logic [11:0] ADDR_BOX_R00    = 12'h010;
  localparam logic [11:0] ADDR_BOX_R01    = 12'h014;
  localparam logic [11:0] ADDR_BOX_R02    = 12'h018;
  localparam logic [11:0] ADDR_BOX_R11    = 12'h01C;
  localparam logic [11:0] ADDR_BOX_R12    = 12'h020;
  localparam logic [11:0] ADDR_BOX_R22    = 12'h024;
  localparam logic [11:0] ADDR_ORIGIN_X   = 12'h030;
  localparam logic [11:0] ADDR_ORIGIN_Y   = 12'h034;
  localparam logic [11:0] ADDR_ORIGIN_Z   = 12'h038;

  localparam logic [31:0] CTRL_RUN   = 32'h1;
  localparam logic [31:0] CTRL_ABORT = 32'h2;

  localparam int ATOM_COUNT_RESET = 512;
  localparam int MAX_ATOMS = 512;

  // Configuration words in the order of config.memh: box, origin, atom count.
  localparam int CONFIG_WORDS = 10;
  localparam logic [11:0] CONFIG_ADDRESS [CONFIG_WORDS] = '{
    ADDR_BOX_R00, ADDR_BOX_R01, ADDR_BOX_R02, ADDR_BOX_R11, ADDR_BOX_R12, ADDR_BOX_R22,
    ADDR_ORIGIN_X, ADDR_ORIGIN_Y, ADDR_ORIGIN_Z, ADDR_ATOM_COUNT
  };

  // STATUS fields
  localparam int STATUS_PENDING      = 3;
  localparam int STATUS_DONE         = 4;
  localparam int STATUS_FAILED       = 5;
  localparam int STATUS_ATOM_FRAMING = 6;
  localparam int STATUS_GRID_FRAMING = 7;
  localparam int STATUS_ABORTED      = 8;
  localparam int STATUS_STALE_GRID   = 9;

  localparam logic [31:0] STATUS_FLAGS = 32'h3F0;
  localparam logic [31:0] STATUS_STALE = 32'h200;

  // PROGRESS fields, ATOMS in bits 9:0 and RESULTS in bits 25:16
  localparam int PROGRESS_RESULTS = 16;
  localparam logic [31:0] PROGRESS_UNUSED = 32'hFC00_FC00;

  localparam logic [2:0] STATE_CLEAR  = 3'd0;
  localparam logic [2:0] STATE_IDLE   = 3'd1;
  localparam logic [2:0] STATE_SPREAD = 3'd2;
  localparam logic [2:0] STATE_UNLOAD = 3'd3;
  localparam logic [2:0] STATE_WAIT   = 3'd4;
  localparam logic [2:0] STATE_LOAD   = 3'd5;
  localparam logic [2:0] STATE_GATHER = 3'd6;
  localparam logic [2:0] STATE_DRAIN  = 3'd7;

  // stream sizes
  localparam int GRID_BEATS = 1024;
  localparam int RESULT_BEATS = 5;
  localparam int CLEAR_CYCLES = 128;

  // One beat of an input stream as the bench sender holds it.
  typedef struct packed {
    logic         last;
    logic [127:0] data;
  } beat_t;

  // Expected STATUS flags after a run ends, STALE_GRID aside
  typedef enum int {
    END_NONE,
    END_DONE,
    END_ATOM_FRAMING,
    END_GRID_FRAMING,
    END_ABORTED,
    END_DRAIN_ABORTED
  } run_end_t;

  function automatic string state_name(logic [2:0] state);
    case (state)
      STATE_CLEAR:  return "CLEAR";
      STATE_IDLE:   return "IDLE";
      STATE_SPREAD: return "SPREAD";
      STATE_UNLOAD: return "UNLOAD";
      STATE_WAIT:   return "WAIT";
      STATE_LOAD:   return "LOAD";
      STATE_GATHER: return "GATHER";
      default:      return "DRAIN";
    endcase
  endfunction

  function automatic logic [31:0] progress_word(int atoms, int results);
    return (32'(results) << PROGRESS_RESULTS) | 32'(atoms);
  endfunction

  function automatic string progress_text(logic [31:0] value);
    return $sformatf("ATOMS %0d RESULTS %0d", value[9:0], value[25:16]);
  endfunction

  function automatic logic [31:0] expected_flags(run_end_t kind);
    logic [31:0] flags;
    flags = '0;
    case (kind)
      END_DONE: begin
        flags[STATUS_DONE] = 1'b1;
      end
      END_ATOM_FRAMING: begin
        flags[STATUS_FAILED] = 1'b1;
        flags[STATUS_ATOM_FRAMING] = 1'b1;
      end
      END_GRID_FRAMING: begin
        flags[STATUS_FAILED] = 1'b1;
        flags[STATUS_GRID_FRAMING] = 1'b1;
      end
      END_ABORTED: begin
        flags[STATUS_FAILED] = 1'b1;
        flags[STATUS_ABORTED] = 1'b1;
      end
      END_DRAIN_ABORTED: begin
        flags[STATUS_FAILED] = 1'b1;
        flags[STATUS_ATOM_FRAMING] = 1'b1;
        flags[STATUS_ABORTED] = 1'b1;
      end
    endcase
    return flags;
  endfunction

endpackage
