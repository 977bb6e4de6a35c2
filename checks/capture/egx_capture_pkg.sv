// -----------------------------------------------------------------------------
// egx_capture_pkg.sv: phases of the capture bench
// -----------------------------------------------------------------------------

package egx_capture_pkg;

  typedef enum int {
    SETTLE,
    SHIFT,
    HOLD,
    CAPTURE
  } test_phase_t;

endpackage
