// ============================================================================
// flk_grade_pkg.sv : core clock of the 150 MHz grade
// ============================================================================
// The RTL of both grades is the same but for this package, which the file
// lists of the 150 MHz grade name before flk_pkg.sv.

package flk_grade_pkg;

  localparam int CORE_CLK_MHZ = 150;

  // Greatest common divisor of the 270 MHz link-symbol rate and the core
  // clock, which reduces the clock recovery's rate constant to 9/10
  localparam int NCO_RATE_GCD = 30;

endpackage
