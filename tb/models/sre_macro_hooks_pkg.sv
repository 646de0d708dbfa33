// Macro model fault hooks
package sre_macro_hooks_pkg;

  // Repair queue write corruption
  // Set queue_flip_bit (0 to 63), then queue_flip_pending, away from a
  // rising clock edge. The next write of any fakeregfile_64x64 instance
  // stores its word with that bit inverted and clears queue_flip_pending, so
  // arm it while only one channel is pushing.
  /* verilator lint_off UNDRIVEN */
  bit queue_flip_pending;
  int queue_flip_bit;
  /* verilator lint_on UNDRIVEN */

endpackage
