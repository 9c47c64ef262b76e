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
  input  wire       fold,
  input  wire       differ_n,
  input  wire       prdata_2_next,
  output wire       inject_next,
  output wire       inject_hold_next,
  output wire       cfg_inject_next,
  output wire       differ_n_patched,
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

  // Every compared pair differs while the copy is set
  assign differ_n_patched = differ_n & ~(fold & cfg_inject);

  // CTRL[2] read back
  assign prdata_2_patched = prdata_2_next | (ctrl_access & ~apb_pwrite & inject);

endmodule
