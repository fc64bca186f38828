// Sizes, field positions and encodings shared by the micro-op cache.
package uoc_pkg;

  // GEOMETRY
  localparam int AddressWidth = 48;
  localparam int Sets = 64;
  localparam int SetWidth = 6;
  localparam int Ways = 8;
  localparam int WayWidth = 3;
  localparam int HalfWays = 4;
  localparam int Slots = 8;
  localparam int SlotWidth = 3;
  localparam int TreeWidth = 7;
  localparam int QueueLines = 4;

  // OPS AND LINES
  localparam int OpWidth = 64;
  localparam int TaggedOpWidth = 90;
  localparam int ImmediateWidth = 64;
  localparam int LineOpsWidth = Slots * OpWidth;
  localparam int TaggedOpsWidth = Slots * TaggedOpWidth;

  // ADDRESS SPLIT
  localparam int SetLsb = 5;
  localparam int TagWidth = 42;

  // METADATA WORD OF ONE WAY
  localparam int MetaWidth = 64;
  localparam int MetaRowWidth = HalfWays * MetaWidth;
  localparam int MetaLastLsb = 42;
  localparam int MetaZeroLsb = 45;
  localparam int MetaMoveLsb = 53;
  localparam int MetaSpareLsb = 61;
  localparam int MetaInfoWidth = MetaSpareLsb - MetaLastLsb;   // last index and both mark bytes

  // Kinds and tagged op fields are written by the scan and read by the
  // testbench, so the cache modules leave some of them unused.
  /* verilator lint_off UNUSEDPARAM */

  // SOURCE TAG KINDS
  localparam logic [1:0] KindNone = 2'd0;
  localparam logic [1:0] KindArch = 2'd1;
  localparam logic [1:0] KindProducer = 2'd2;
  localparam logic [1:0] KindZero = 2'd3;

  // TAGGED OP FIELDS
  localparam int TagSource1Lsb = 64;
  localparam int TagSource2Lsb = 72;
  localparam int TagSource3Lsb = 80;
  localparam int TagZeroBit = 88;
  localparam int TagMoveBit = 89;

  /* verilator lint_on UNUSEDPARAM */

  // ADDRESS FIELDS
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [SetWidth-1:0] set_of(input logic [AddressWidth-1:0] address);
    return address[SetLsb +: SetWidth];
  endfunction

  function automatic logic [TagWidth-1:0] tag_of(input logic [AddressWidth-1:0] address);
    return {address[AddressWidth-1:SetLsb+SetWidth], address[SetLsb-1:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

endpackage
