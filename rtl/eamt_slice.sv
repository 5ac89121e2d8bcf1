module eamt_slice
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

  output logic         res_valid,
  output logic [127:0] res_addr,
  output logic [1:0]   res_code,
  output logic [11:0]  res_tag,
  output logic         res_hairpin,

  input  logic         tw_hold,
  input  logic         tw_copy,
  input  logic         tw_swap,
  input  logic         tw_valid,
  input  logic [3:0]   tw_target,
  input  logic [7:0]   tw_addr,
  input  logic [95:0]  tw_data,

  // scan_in reaches the cells that scan insertion adds
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  output logic [3:0]   scan_out
);

  // reset register
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // scan chains are stitched into the netlist
  assign scan_out = 4'd0;

  // table writer
  logic hold;
  logic version;
  logic write_valid;
  logic [3:0] write_target;
  logic [7:0] write_address;
  logic [63:0] write_data;
  logic [1:0][NODE_BITS-1:0] root4;
  logic [1:0][NUM_DOMAINS-1:0][NODE_BITS-1:0] domain_root;
  logic [1:0][NUM_DOMAINS-1:0][95:0] domain_prefix;
  logic [1:0][NUM_DOMAINS-1:0] domain_valid;
  logic [1:0][95:0] rfc_prefix;

  eamt_table_writer u_table_writer (
    .clk(clk),
    .rst_n(reset_n),
    .scan_en(scan_en),
    .tw_hold(tw_hold),
    .tw_copy(tw_copy),
    .tw_swap(tw_swap),
    .tw_valid(tw_valid),
    .tw_target(tw_target),
    .tw_addr(tw_addr),
    .tw_data(tw_data),
    .hold(hold),
    .version(version),
    .write_valid(write_valid),
    .write_target(write_target),
    .write_address(write_address),
    .write_data(write_data),
    .root4(root4),
    .domain_root(domain_root),
    .domain_prefix(domain_prefix),
    .domain_valid(domain_valid),
    .rfc_prefix(rfc_prefix)
  );

  // key stage
  logic reentry_valid;
  logic reentry_next;
  logic [31:0] reentry_addr;
  logic [11:0] reentry_tag;
  logic reentry_version;
  slot_t key_slot;

  eamt_key_stage u_key_stage (
    .clk(clk),
    .rst_n(reset_n),
    .key_valid(key_valid),
    .key_ready(key_ready),
    .key_addr(key_addr),
    .key_family(key_family),
    .key_role(key_role),
    .key_tag(key_tag),
    .reentry_valid(reentry_valid),
    .reentry_next(reentry_next),
    .reentry_addr(reentry_addr),
    .reentry_tag(reentry_tag),
    .reentry_version(reentry_version),
    .write_valid(write_valid),
    .write_target(write_target),
    .write_address(write_address),
    .write_data(write_data),
    .hold(hold),
    .version(version),
    .slot(key_slot)
  );

  // domain compare
  slot_t domain_slot;
  logic [NUM_DOMAINS-1:0] domain_select;
  logic domain_mapped;
  logic domain_fallback;
  logic domain_walking;

  eamt_domain_match u_domain_match (
    .clk(clk),
    .rst_n(reset_n),
    .key_slot(key_slot),
    .domain_prefix(domain_prefix),
    .domain_valid(domain_valid),
    .rfc_prefix(rfc_prefix),
    .slot(domain_slot),
    .domain_select(domain_select),
    .mapped(domain_mapped),
    .fallback(domain_fallback),
    .walking(domain_walking)
  );

  // root and trie levels
  // level 7 has no children, so its address goes nowhere
  walk_t [7:0] walk;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][7:0] address;
  /* verilator lint_on UNUSEDSIGNAL */

  eamt_root_step u_root_step (
    .clk(clk),
    .rst_n(reset_n),
    .domain_slot(domain_slot),
    .domain_select(domain_select),
    .mapped(domain_mapped),
    .fallback(domain_fallback),
    .walking(domain_walking),
    .root4(root4),
    .domain_root(domain_root),
    .walk(walk[0]),
    .address(address[0])
  );

  for (genvar k = 1; k <= 7; k++) begin : g_level
    eamt_trie_level #(
      .LEVEL(k)
    ) u_level (
      .clk(clk),
      .rst_n(reset_n),
      .walk_in(walk[k-1]),
      .address_in(address[k-1]),
      .walk_out(walk[k]),
      .address_out(address[k])
    );
  end

  // result and records
  lookup_t result_lookup;
  logic record_valid;
  logic record_family;
  logic record_role;
  logic record_hairpin;
  logic record_version;
  logic [11:0] record_tag;
  logic [127:0] record_addr;
  logic record_mapped;
  logic record_fallback;
  logic record_hit;
  logic [31:0] prefix4;
  logic [5:0] length4;
  logic [7:0] length6;
  logic [127:0] prefix6;

  eamt_result_read u_result_read (
    .clk(clk),
    .rst_n(reset_n),
    .walk_in(walk[7]),
    .lookup(result_lookup)
  );

  eamt_record_read u_record_read (
    .clk(clk),
    .rst_n(reset_n),
    .lookup_in(result_lookup),
    .valid(record_valid),
    .family(record_family),
    .role(record_role),
    .hairpin(record_hairpin),
    .version(record_version),
    .tag(record_tag),
    .addr(record_addr),
    .mapped(record_mapped),
    .fallback(record_fallback),
    .hit(record_hit),
    .prefix4(prefix4),
    .length4(length4),
    .length6(length6),
    .prefix6(prefix6)
  );

  // recombine
  logic done;
  logic reenter;
  logic reenter_next;
  logic [127:0] result_addr;
  logic [1:0] result_code;
  logic [11:0] result_tag;
  logic result_hairpin;
  logic result_version;

  eamt_recombine u_recombine (
    .clk(clk),
    .rst_n(reset_n),
    .valid(record_valid),
    .family(record_family),
    .role(record_role),
    .hairpin(record_hairpin),
    .version(record_version),
    .tag(record_tag),
    .addr(record_addr),
    .mapped(record_mapped),
    .fallback(record_fallback),
    .hit(record_hit),
    .prefix4(prefix4),
    .length4(length4),
    .length6(length6),
    .prefix6(prefix6),
    .done(done),
    .reenter(reenter),
    .reenter_next(reenter_next),
    .result_addr(result_addr),
    .result_code(result_code),
    .result_tag(result_tag),
    .result_hairpin(result_hairpin),
    .result_version(result_version)
  );

  // result port and re-entry
  eamt_hairpin u_hairpin (
    .clk(clk),
    .rst_n(reset_n),
    .rst_n_next(rst_n),
    .done(done),
    .reenter(reenter),
    .reenter_next(reenter_next),
    .addr(result_addr),
    .code(result_code),
    .tag(result_tag),
    .hairpin(result_hairpin),
    .version(result_version),
    .reentry_valid(reentry_valid),
    .reentry_next(reentry_next),
    .reentry_addr(reentry_addr),
    .reentry_tag(reentry_tag),
    .reentry_version(reentry_version),
    .res_valid(res_valid),
    .res_addr(res_addr),
    .res_code(res_code),
    .res_tag(res_tag),
    .res_hairpin(res_hairpin)
  );

endmodule
