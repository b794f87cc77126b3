package qrs_tb_pkg;

  import qrs_pkg::*;

  `include "qrs_bucket.svh"
  `include "qrs_model.svh"

endpackage
