module eamt_key_stage
  import eamt_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic         key_valid,
  output logic         key_ready,
  input  logic [127:0] key_addr,
  input  logic         key_family,
  input  logic         key_role,
  input  logic [11:0]  key_tag,

  input  logic         reentry_valid,
  input  logic         reentry_next,
  input  logic [31:0]  reentry_addr,
  input  logic [11:0]  reentry_tag,
  input  logic         reentry_version,

  input  logic         write_valid,
  input  logic [3:0]   write_target,
  input  logic [7:0]   write_address,
  input  logic [63:0]  write_data,

  input  logic         hold,
  input  logic         version,

  output slot_t        slot
);

  // ready, decided a cycle ahead
  logic ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready <= 1'b1;
    end else begin
      ready <= !hold && !reentry_next;
    end
  end

  assign key_ready = ready && rst_n;

  // slot arbitration
  slot_t next_slot;

  always_comb begin
    next_slot.valid = reentry_valid || write_valid || (key_valid && key_ready);
    next_slot.write = 1'b0;
    next_slot.family = key_family;
    next_slot.role = key_role;
    next_slot.hairpin = 1'b0;
    next_slot.version = version;
    next_slot.tag = key_tag;
    next_slot.addr = key_addr;
    if (reentry_valid) begin
      next_slot.family = 1'b0;
      next_slot.role = 1'b1;
      next_slot.hairpin = 1'b1;
      next_slot.version = reentry_version;
      next_slot.tag = reentry_tag;
      next_slot.addr = {96'd0, reentry_addr};
    end else if (write_valid) begin
      next_slot.write = 1'b1;
      next_slot.addr = {52'd0, write_target, write_address, write_data};
    end
  end

  // key register
  always_ff @(posedge clk) begin
    slot <= next_slot;
    if (!rst_n) begin
      slot.valid <= 1'b0;
    end
  end

  // The checks start once the slice has seen its reset, because a gate-level
  // run holds random state until then. Only the checks read this flag, so
  // synthesis removes it.
  /* verilator lint_off PROCASSINIT */
  logic reset_seen = 1'b0;
  /* verilator lint_on PROCASSINIT */

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // the hold keeps keys and re-entries away from write slots
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_valid && reentry_valid));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(write_valid && key_valid && key_ready));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(reentry_valid && key_ready));

endmodule
