// ============================================================================
// kmmu_fill_bind.sv    Fill order checker bound into the lookup pipeline
// ============================================================================

bind kmmu_lookup kmmu_fill_checker u_fill_check (
  .clk        (clk),
  .rst_n      (rst_n),
  .iss_valid  (iss_valid),
  .iss_op     (iss_op),
  .iss_walk   (iss_walk),
  .iss_beat   (iss_beat),
  .iss_drop   (iss_drop),
  .host_index (host_index)
);
