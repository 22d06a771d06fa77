// ------------------------------------------------------------------
// flc_pkg.sv    Shared types and codes of Newent-FLC
// ------------------------------------------------------------------

package flc_pkg;

  // ----------------------------------------------------------------
  // Input beat kinds
  // ----------------------------------------------------------------
  localparam logic [1:0] KIND_EVENT  = 2'd0;
  localparam logic [1:0] KIND_END    = 2'd1;
  localparam logic [1:0] KIND_CONFIG = 2'd2;
  localparam logic [1:0] KIND_BAD    = 2'd3;

  // ----------------------------------------------------------------
  // Output record types, bits 63:60 of the first beat
  // ----------------------------------------------------------------
  localparam logic [3:0] REC_GROUP   = 4'd1;
  localparam logic [3:0] REC_FLASH   = 4'd2;
  localparam logic [3:0] REC_ANSWER  = 4'd3;
  localparam logic [3:0] REC_ERROR   = 4'd4;
  localparam logic [3:0] REC_RESTART = 4'd5;

  // ----------------------------------------------------------------
  // Error codes, bits 59:56 of an error record
  // ----------------------------------------------------------------
  localparam logic [3:0] ERR_ORDER   = 4'd1;
  localparam logic [3:0] ERR_LATE    = 4'd2;
  localparam logic [3:0] ERR_JUMP    = 4'd3;
  localparam logic [3:0] ERR_CONFIG  = 4'd4;
  localparam logic [3:0] ERR_KIND    = 4'd5;
  localparam logic [3:0] ERR_ENDLOST = 4'd6;
  localparam logic [3:0] ERR_LABELS  = 4'd7;

  // ----------------------------------------------------------------
  // Flash close reasons, bits 59:58 of a flash record
  // ----------------------------------------------------------------
  localparam logic [1:0] CLOSE_TIMEOUT  = 2'd1;
  localparam logic [1:0] CLOSE_DURATION = 2'd2;
  localparam logic [1:0] CLOSE_TEST     = 2'd3;

  // ----------------------------------------------------------------
  // Configuration reset values
  // ----------------------------------------------------------------
  localparam logic [9:0]  RESET_SPACE_WINDOW = 10'd16;
  localparam logic [7:0]  RESET_TIME_WINDOW  = 8'd2;
  localparam logic [7:0]  RESET_TIMEOUT      = 8'd3;
  localparam logic [15:0] RESET_MAX_DURATION = 16'd1000;
  localparam logic [5:0]  RESET_MIN_SIZE     = 6'd0;

  typedef struct packed {
    logic [5:0]  min_size;
    logic [15:0] max_duration;
    logic [7:0]  timeout;
    logic [7:0]  time_window;
    logic [9:0]  space_window;
  } config_t;

  // ----------------------------------------------------------------
  // Ingress to former: one item per beat that passed the order check
  // ----------------------------------------------------------------
  localparam logic [1:0] ITEM_EVENT  = 2'd0;
  localparam logic [1:0] ITEM_END    = 2'd1;
  localparam logic [1:0] ITEM_RECORD = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic [63:0] data;
  } item_t;

  // ----------------------------------------------------------------
  // Former to finalizer
  // ----------------------------------------------------------------
  typedef struct packed {
    logic        is_record;
    logic [63:0] record;
    logic [15:0] frame;
    logic        half;
    logic [8:0]  labels;
  } frame_item_t;

  // ----------------------------------------------------------------
  // Finalizer to matcher
  // ----------------------------------------------------------------
  localparam logic [1:0] GROUP_ITEM  = 2'd0;
  localparam logic [1:0] SWEEP_ITEM  = 2'd1;
  localparam logic [1:0] RECORD_ITEM = 2'd2;

  typedef struct packed {
    logic [1:0]  kind;
    logic        sweep;
    logic [15:0] frame;
    logic [31:0] count;
    logic [13:0] row;
    logic [13:0] column;
    logic        saturated;
    logic        zero_weight;
    logic [63:0] record;
  } group_item_t;

  // ----------------------------------------------------------------
  // Memory BIST bus, broadcast to every macro wrapper
  // ----------------------------------------------------------------
  typedef struct packed {
    logic       enable;
    logic       port_b;
    logic       men;
    logic       wen;
    logic       ren;
    logic [8:0] addr;
    logic       data;
    logic       check;
    logic       clear;
  } bist_bus_t;

  // Macro order in every pass/fail vector
  localparam int MACRO_LABEL_A_EVEN = 0;
  localparam int MACRO_LABEL_A_ODD  = 1;
  localparam int MACRO_LABEL_B_EVEN = 2;
  localparam int MACRO_LABEL_B_ODD  = 3;
  localparam int MACRO_PARENT       = 4;
  localparam int MACRO_SUMS_LOW     = 5;
  localparam int MACRO_SUMS_HIGH    = 6;
  localparam int MACRO_BANK0        = 7;

endpackage
