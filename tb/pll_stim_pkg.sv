package pll_stim_pkg;

  real offset_ppm = 0.0;
  bit lose_lock = 1'b0;
  int lock_ref_cycles = 20;

endpackage
