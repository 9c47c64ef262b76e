// Revision C logic on spare cells

module lsc_revc_delta (
  input  wire       access_n,
  input  wire       word_zero,
  input  wire       apb_pwrite,
  input  wire       apb_pwdata_2,
  input  wire       core_ready,
  input  wire       cfg_start_n,
  input  wire       inject,
  input  wire       inject_hold,
  input  wire       cfg_load,
  input  wire       cfg_reset_n,
  input  wire       cfg_inject,
  input  wire       differ_a,
  input  wire       prdata_2_next,
  output wire       inject_next,
  output wire       inject_hold_next,
  output wire       cfg_inject_next,
  output wire       differ_a_patched,
  output wire       prdata_2_patched
);

  // CTRL access decode
  wire ctrl_access = ~access_n & word_zero;

  // INJECT, cleared while the clk_core domain is in reset
  assign inject_next = core_ready & (ctrl_access & apb_pwrite ? apb_pwdata_2 : inject);

  // Bit 13 of the configuration word
  assign inject_hold_next = cfg_start_n ? inject_hold : inject;

  // clk_core copy
  assign cfg_inject_next = cfg_reset_n & (cfg_load ? inject_hold : cfg_inject);

  // Every compared pair differs while the copy is set. The base's mismatch
  // gate is X = (A1 & A2) | B1 with B1 the inverted fold, and X low for a
  // register-write mismatch; the RTL's X & ~(fold & cfg_inject) equals
  // (A1 & ~cfg_inject & A2) | B1, so the copy gates one AND input, the one
  // with more slack, and keeps off the fold path, the block's worst
  assign differ_a_patched = differ_a & ~cfg_inject;

  // CTRL[2] read back
  assign prdata_2_patched = prdata_2_next | (ctrl_access & ~apb_pwrite & inject);

endmodule
