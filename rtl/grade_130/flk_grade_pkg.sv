// ============================================================================
// flk_grade_pkg.sv : core clock of the 130 MHz grade
// ============================================================================
// The RTL of both grades is the same but for this package, which the file
// lists of the 130 MHz grade name before flk_pkg.sv.

package flk_grade_pkg;

  localparam int CORE_CLK_MHZ = 130;

  // Greatest common divisor of the 270 MHz link-symbol rate and the core
  // clock, which reduces the clock recovery's rate constant to 27/26
  localparam int NCO_RATE_GCD = 10;

endpackage
