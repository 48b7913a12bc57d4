// Request kinds carried from the register port to the core.
package mda_ctrl_pkg;

  localparam logic [2:0] REQ_START = 3'd0;
  localparam logic [2:0] REQ_RESULT = 3'd1;
  localparam logic [2:0] REQ_ABORT = 3'd2;
  localparam logic [2:0] REQ_IRQ_CLEAR = 3'd3;
  localparam logic [2:0] REQ_READ_ASP = 3'd4;
  localparam logic [2:0] REQ_READ_BANK = 3'd5;

endpackage
