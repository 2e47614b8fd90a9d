// ============================================================================
// four_state_core_reset_open.sv
// Core reset pin left undriven, must fail
// ============================================================================

`timescale 1ns/1ps

// The core reset pin floats for the whole run, as with an unconnected pad.
// No core flop is ever reset, so the four-state check must report unknown
// control outputs and fail.
module four_state_core_reset_open;

  initial force four_state_tb.rst_core_pin = 1'bz;

endmodule
