module eamt_hairpin
  import eamt_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  input  logic          rst_n_next,

  input  logic          done,
  input  logic          reenter,
  input  logic          reenter_next,
  input  logic [127:0]  addr,
  input  logic [1:0]    code,
  input  logic [11:0]   tag,
  input  logic          hairpin,
  input  logic          version,

  output logic          reentry_valid,
  output logic          reentry_next,
  output logic [31:0]   reentry_addr,
  output logic [11:0]   reentry_tag,
  output logic          reentry_version,

  output logic          res_valid,
  output logic [127:0]  res_addr,
  output logic [1:0]    res_code,
  output logic [11:0]   res_tag,
  output logic          res_hairpin
);

  // a first pass that re-enters takes the key slot instead of the result port
  assign reentry_valid = reenter;
  assign reentry_next = reenter_next;
  assign reentry_addr = addr[31:0];
  assign reentry_tag = tag;
  assign reentry_version = version;

  // result registers
  // Each result flop also takes the slice's rst_n input, the value that the
  // reset register takes at the same edge, so that the port drops in the first
  // cycle of reset straight from a flop, with no gate between flop and pin.
  logic enabled;

  assign enabled = rst_n && rst_n_next;

  always_ff @(posedge clk) begin
    res_valid <= done && enabled;
    res_addr <= addr;
    res_tag <= tag;
    res_code <= done && enabled ? code : CODE_MISS;
    res_hairpin <= done && hairpin && enabled;
  end

endmodule
