module eamt_top (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,

  input  logic         test_mode,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [17:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [17:0]  scan_out,

  input  logic         key0_valid,
  output logic         key0_ready,
  input  logic [127:0] key0_addr,
  input  logic         key0_family,
  input  logic         key0_role,
  input  logic [11:0]  key0_tag,

  input  logic         key1_valid,
  output logic         key1_ready,
  input  logic [127:0] key1_addr,
  input  logic         key1_family,
  input  logic         key1_role,
  input  logic [11:0]  key1_tag,

  input  logic         key2_valid,
  output logic         key2_ready,
  input  logic [127:0] key2_addr,
  input  logic         key2_family,
  input  logic         key2_role,
  input  logic [11:0]  key2_tag,

  input  logic         key3_valid,
  output logic         key3_ready,
  input  logic [127:0] key3_addr,
  input  logic         key3_family,
  input  logic         key3_role,
  input  logic [11:0]  key3_tag,

  output logic         res0_valid,
  output logic [127:0] res0_addr,
  output logic [1:0]   res0_code,
  output logic [11:0]  res0_tag,
  output logic         res0_hairpin,

  output logic         res1_valid,
  output logic [127:0] res1_addr,
  output logic [1:0]   res1_code,
  output logic [11:0]  res1_tag,
  output logic         res1_hairpin,

  output logic         res2_valid,
  output logic [127:0] res2_addr,
  output logic [1:0]   res2_code,
  output logic [11:0]  res2_tag,
  output logic         res2_hairpin,

  output logic         res3_valid,
  output logic [127:0] res3_addr,
  output logic [1:0]   res3_code,
  output logic [11:0]  res3_tag,
  output logic         res3_hairpin,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // resets
  logic core_reset_n;
  logic apb_reset_n;
  logic apb_active;
  logic core_reset_pclk_n;

  eamt_reset_sync u_core_reset (
    .clk(clk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n),
    .active()
  );

  eamt_reset_sync u_apb_reset (
    .clk(pclk),
    .reset_in_n(presetn),
    .test_mode(test_mode),
    .reset_out_n(apb_reset_n),
    .active(apb_active)
  );

  // lets the APB half see even a short core reset
  eamt_reset_sync u_core_reset_pclk (
    .clk(pclk),
    .reset_in_n(rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_pclk_n),
    .active()
  );

  // APB slave
  logic         access_start;
  logic         access_write;
  logic [6:0]   access_word;
  logic [7:0]   access_index;
  logic [107:0] access_entry;
  logic [8:0]   access_length;
  logic         access_capture;
  logic         access_done;
  logic         access_error;
  logic [31:0]  return_data;

  eamt_apb_regs u_apb_regs (
    .pclk(pclk),
    .reset_n(apb_reset_n),
    .active(apb_active),
    .scan_en(scan_en),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .access_start(access_start),
    .access_write(access_write),
    .access_word(access_word),
    .access_index(access_index),
    .access_entry(access_entry),
    .access_length(access_length),
    .access_capture(access_capture),
    .access_done(access_done),
    .access_error(access_error),
    .access_data(return_data)
  );

  // bridge
  logic         request;
  logic         link_reset;
  logic         request_write;
  logic [6:0]   request_word;
  logic [7:0]   request_index;
  logic [107:0] request_entry;
  logic [8:0]   request_length;
  logic         acknowledge;
  logic         in_service;
  logic         return_error;

  eamt_bridge_apb u_bridge_apb (
    .pclk(pclk),
    .reset_n(apb_reset_n),
    .core_reset_n(core_reset_pclk_n),
    .scan_en(scan_en),
    .access_start(access_start),
    .access_write(access_write),
    .access_word(access_word),
    .access_index(access_index),
    .access_entry(access_entry),
    .access_length(access_length),
    .access_capture(access_capture),
    .access_done(access_done),
    .access_error(access_error),
    .request(request),
    .link_reset(link_reset),
    .request_write(request_write),
    .request_word(request_word),
    .request_index(request_index),
    .request_entry(request_entry),
    .request_length(request_length),
    .acknowledge(acknowledge),
    .in_service(in_service),
    .return_error(return_error)
  );

  logic         stage_write;
  logic [7:0]   stage_index;
  logic [107:0] stage_entry;
  logic         commit;
  logic [8:0]   commit_length;
  logic         snapshot;
  logic [4:0]   count_select;
  logic [31:0]  count_data;
  logic         busy;
  logic         version;
  logic [7:0]   batches;

  eamt_bridge_core u_bridge_core (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .request(request),
    .link_reset(link_reset),
    .request_write(request_write),
    .request_word(request_word),
    .request_index(request_index),
    .request_entry(request_entry),
    .request_length(request_length),
    .acknowledge(acknowledge),
    .in_service(in_service),
    .return_error(return_error),
    .return_data(return_data),
    .stage_write(stage_write),
    .stage_index(stage_index),
    .stage_entry(stage_entry),
    .commit(commit),
    .commit_length(commit_length),
    .snapshot(snapshot),
    .count_select(count_select),
    .count_data(count_data),
    .busy(busy),
    .version(version),
    .batches(batches)
  );

  // staging
  logic         read_enable;
  logic [7:0]   read_index;
  logic [107:0] read_entry;

  eamt_staging u_staging (
    .clk(clk),
    .write_enable(stage_write),
    .write_index(stage_index),
    .write_entry(stage_entry),
    .read_enable(read_enable),
    .read_index(read_index),
    .read_entry(read_entry)
  );

  // broadcast
  logic [3:0]       slice_reset_n;
  logic [3:0]       tw_hold;
  logic [3:0]       tw_copy;
  logic [3:0]       tw_swap;
  logic [3:0]       tw_valid;
  logic [3:0][3:0]  tw_target;
  logic [3:0][7:0]  tw_addr;
  logic [3:0][95:0] tw_data;

  eamt_broadcast u_broadcast (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .commit(commit),
    .commit_length(commit_length),
    .busy(busy),
    .version(version),
    .batches(batches),
    .read_enable(read_enable),
    .read_index(read_index),
    .read_entry(read_entry),
    .slice_reset_n(slice_reset_n),
    .tw_hold(tw_hold),
    .tw_copy(tw_copy),
    .tw_swap(tw_swap),
    .tw_valid(tw_valid),
    .tw_target(tw_target),
    .tw_addr(tw_addr),
    .tw_data(tw_data)
  );

  // counters
  eamt_counters u_counters (
    .clk(clk),
    .reset_n(core_reset_n),
    .scan_en(scan_en),
    .key_valid({key3_valid, key2_valid, key1_valid, key0_valid}),
    .key_ready({key3_ready, key2_ready, key1_ready, key0_ready}),
    .res_valid({res3_valid, res2_valid, res1_valid, res0_valid}),
    .res_code({res3_code, res2_code, res1_code, res0_code}),
    .res_hairpin({res3_hairpin, res2_hairpin, res1_hairpin, res0_hairpin}),
    .tw_valid(tw_valid),
    .tw_target(tw_target),
    .snapshot(snapshot),
    .read_select(count_select),
    .read_data(count_data)
  );

  // slices, u_slice0 at the south end
  eamt_slice u_slice0 (
    .clk(clk),
    .rst_n(slice_reset_n[0]),
    .key_valid(key0_valid),
    .key_ready(key0_ready),
    .key_addr(key0_addr),
    .key_family(key0_family),
    .key_role(key0_role),
    .key_tag(key0_tag),
    .res_valid(res0_valid),
    .res_addr(res0_addr),
    .res_code(res0_code),
    .res_tag(res0_tag),
    .res_hairpin(res0_hairpin),
    .tw_hold(tw_hold[0]),
    .tw_copy(tw_copy[0]),
    .tw_swap(tw_swap[0]),
    .tw_valid(tw_valid[0]),
    .tw_target(tw_target[0]),
    .tw_addr(tw_addr[0]),
    .tw_data(tw_data[0]),
    .scan_en(scan_en),
    .scan_in(scan_in[3:0]),
    .scan_out(scan_out[3:0])
  );

  eamt_slice u_slice1 (
    .clk(clk),
    .rst_n(slice_reset_n[1]),
    .key_valid(key1_valid),
    .key_ready(key1_ready),
    .key_addr(key1_addr),
    .key_family(key1_family),
    .key_role(key1_role),
    .key_tag(key1_tag),
    .res_valid(res1_valid),
    .res_addr(res1_addr),
    .res_code(res1_code),
    .res_tag(res1_tag),
    .res_hairpin(res1_hairpin),
    .tw_hold(tw_hold[1]),
    .tw_copy(tw_copy[1]),
    .tw_swap(tw_swap[1]),
    .tw_valid(tw_valid[1]),
    .tw_target(tw_target[1]),
    .tw_addr(tw_addr[1]),
    .tw_data(tw_data[1]),
    .scan_en(scan_en),
    .scan_in(scan_in[7:4]),
    .scan_out(scan_out[7:4])
  );

  eamt_slice u_slice2 (
    .clk(clk),
    .rst_n(slice_reset_n[2]),
    .key_valid(key2_valid),
    .key_ready(key2_ready),
    .key_addr(key2_addr),
    .key_family(key2_family),
    .key_role(key2_role),
    .key_tag(key2_tag),
    .res_valid(res2_valid),
    .res_addr(res2_addr),
    .res_code(res2_code),
    .res_tag(res2_tag),
    .res_hairpin(res2_hairpin),
    .tw_hold(tw_hold[2]),
    .tw_copy(tw_copy[2]),
    .tw_swap(tw_swap[2]),
    .tw_valid(tw_valid[2]),
    .tw_target(tw_target[2]),
    .tw_addr(tw_addr[2]),
    .tw_data(tw_data[2]),
    .scan_en(scan_en),
    .scan_in(scan_in[11:8]),
    .scan_out(scan_out[11:8])
  );

  eamt_slice u_slice3 (
    .clk(clk),
    .rst_n(slice_reset_n[3]),
    .key_valid(key3_valid),
    .key_ready(key3_ready),
    .key_addr(key3_addr),
    .key_family(key3_family),
    .key_role(key3_role),
    .key_tag(key3_tag),
    .res_valid(res3_valid),
    .res_addr(res3_addr),
    .res_code(res3_code),
    .res_tag(res3_tag),
    .res_hairpin(res3_hairpin),
    .tw_hold(tw_hold[3]),
    .tw_copy(tw_copy[3]),
    .tw_swap(tw_swap[3]),
    .tw_valid(tw_valid[3]),
    .tw_target(tw_target[3]),
    .tw_addr(tw_addr[3]),
    .tw_data(tw_data[3]),
    .scan_en(scan_en),
    .scan_in(scan_in[15:12]),
    .scan_out(scan_out[15:12])
  );

  // the top's clk and pclk chains are stitched after synthesis
  assign scan_out[17:16] = 2'b00;

endmodule
