// ============================================================================
// constant_patch.sv : new package constants at their nets in the base
// ============================================================================

// The routed kohat_acq has no named net for these constants, so each port
// is an unnamed net of it, found by its function over registers. A *_live
// output takes every load of the net that it is named after.
module constant_patch
  import kohat_pkg::*;
(
  // register file read, rd_data[0] inverted and the REG_ID decode
  input  logic        net11935,
  input  logic        net12383,
  output logic        net11935_live,

  // reset notice, word 1 of the packet: take and notice-word-1 decode
  input  logic        _27767_,
  input  logic        _27624_,
  input  logic        pkt_out_data_was,
  output logic        pkt_out_data_next,

  // scale write refused: BAD_VALUE, write_scale and engine_idle
  input  logic        _23918_,
  input  logic        _23866_,
  input  logic        _23841_,
  output logic        _23918__live,

  // decoder word bits 15 to 0, inverted but for bit 8
  input  logic        _23902_,
  input  logic        _23914_,
  input  logic        _23880_,
  input  logic        _23889_,
  input  logic        _23895_,
  input  logic        _23892_,
  input  logic        _23886_,
  input  logic        _23727_,
  input  logic        _23741_,
  input  logic        _23751_,
  input  logic        _23806_,
  input  logic        _23817_,
  input  logic        _23760_,
  input  logic        _23766_,
  input  logic        _23785_,
  input  logic        _23776_
);

  logic [15:0] word;

  assign word = {~_23902_, ~_23914_, ~_23880_, ~_23889_, ~_23895_, ~_23892_, ~_23886_, _23727_,
                 ~_23741_, ~_23751_, ~_23806_, ~_23817_, ~_23760_, ~_23766_, ~_23785_, ~_23776_};

  // ---------------------------------------------------------------- identification
  assign net11935_live     = net11935 & ~(net12383 & ID_VALUE[0]);
  assign pkt_out_data_next = pkt_out_data_was | (_27767_ & _27624_ & ID_VALUE[0]);

  // ---------------------------------------------------------------- scale bound
  // The old net already refuses every word below the old bound, so only
  // the words below the new one are added.
  assign _23918__live = _23918_ | (_23866_ & _23841_ & (word < SCALE_MIN));

endmodule
