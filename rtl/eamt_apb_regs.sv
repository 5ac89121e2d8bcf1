module eamt_apb_regs (
  input  logic         pclk,
  input  logic         reset_n,
  input  logic         active,
  input  logic         scan_en,

  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  output logic         access_start,
  output logic         access_write,
  output logic [6:0]   access_word,
  output logic [7:0]   access_index,
  output logic [107:0] access_entry,
  output logic [8:0]   access_length,
  input  logic         access_capture,
  input  logic         access_done,
  input  logic         access_error,
  input  logic [31:0]  access_data
);

  localparam logic [31:0] ID_VALUE = 32'h4541_4D54;

  // word addresses
  localparam logic [9:0] ID_WORD = 10'h000;
  localparam logic [9:0] INDEX_WORD = 10'h001;
  localparam logic [9:0] LENGTH_WORD = 10'h002;
  localparam logic [9:0] DATA0_WORD = 10'h004;
  localparam logic [9:0] DATA1_WORD = 10'h005;
  localparam logic [9:0] DATA2_WORD = 10'h006;
  localparam logic [9:0] DATA3_WORD = 10'h007;
  localparam logic [9:0] CTRL_WORD = 10'h008;
  localparam logic [9:0] STATUS_WORD = 10'h009;
  localparam logic [4:0] COUNT_PAGE = 5'b00010;

  logic [7:0]  stage_index;
  logic [8:0]  batch_length;
  logic [31:0] stage_data0;
  logic [31:0] stage_data1;
  logic [31:0] stage_data2;
  logic [31:0] stage_data3;
  logic        stage_pending;
  logic        transfer;
  logic        response_ready;
  logic        response_error;

  // address decode
  logic [9:0] word;
  logic       aligned;
  logic       id_hit;
  logic       index_hit;
  logic       length_hit;
  logic       data0_hit;
  logic       data1_hit;
  logic       data2_hit;
  logic       data3_hit;
  logic       ctrl_hit;
  logic       status_hit;
  logic       count_hit;

  assign word = apb_paddr[11:2];
  assign aligned = apb_paddr[1:0] == 2'b00;
  assign id_hit = aligned && word == ID_WORD;
  assign index_hit = aligned && word == INDEX_WORD;
  assign length_hit = aligned && word == LENGTH_WORD;
  assign data0_hit = aligned && word == DATA0_WORD;
  assign data1_hit = aligned && word == DATA1_WORD;
  assign data2_hit = aligned && word == DATA2_WORD;
  assign data3_hit = aligned && word == DATA3_WORD;
  assign ctrl_hit = aligned && word == CTRL_WORD;
  assign status_hit = aligned && word == STATUS_WORD;
  assign count_hit = aligned && word[9:5] == COUNT_PAGE && word[2:0] < 3'd6;

  // access classes, decided once per transfer
  // A transfer whose setup phase fell in the reset is taken up in its access
  // phase after the release, so that the master is never left without pready.
  // Setup waits for active rather than reset_n, because the internal reset
  // arrives two edges after presetn falls.
  logic setup;
  logic local_read;
  logic local_write;
  logic bridge_access;
  logic local_response;
  logic [31:0] local_data;

  assign setup = active && apb_psel && !transfer;
  assign local_read = !apb_pwrite && (id_hit || index_hit || length_hit || data0_hit || data1_hit || data2_hit || data3_hit);
  assign local_write = apb_pwrite && (index_hit || length_hit || data0_hit || data1_hit || data2_hit);
  assign bridge_access = apb_pwrite ? (data3_hit || ctrl_hit) : (status_hit || count_hit);
  assign local_response = setup && !bridge_access;

  always_comb begin
    local_data = '0;
    if (!apb_pwrite) begin
      if (id_hit) local_data = ID_VALUE;
      if (index_hit) local_data = {24'd0, stage_index};
      if (length_hit) local_data = {23'd0, batch_length};
      if (data0_hit) local_data = stage_data0;
      if (data1_hit) local_data = stage_data1;
      if (data2_hit) local_data = stage_data2;
      if (data3_hit) local_data = stage_data3;
    end
  end

  // bridge request
  logic stage_done;

  assign access_start = setup && bridge_access;
  assign access_write = apb_pwrite;
  assign access_word = word[6:0];
  assign access_index = stage_index;
  assign access_entry = {apb_pwdata[11:0], stage_data2, stage_data1, stage_data0};
  assign access_length = batch_length;
  assign stage_done = access_done && !access_error && stage_pending;

  // response and transfer state
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      transfer <= 1'b0;
      stage_pending <= 1'b0;
      response_ready <= 1'b0;
      response_error <= 1'b0;
    end else begin
      if (setup) begin
        transfer <= 1'b1;
      end

      if (access_start) begin
        stage_pending <= data3_hit;
      end

      if (local_response) begin
        response_ready <= 1'b1;
        response_error <= !(local_read || local_write);
      end

      if (access_done) begin
        stage_pending <= 1'b0;
        response_ready <= 1'b1;
        response_error <= access_error;
      end

      if (apb_psel && apb_penable && response_ready) begin
        transfer <= 1'b0;
        response_ready <= 1'b0;
        response_error <= 1'b0;
      end
    end
  end

  // A response registered before the internal reset arrived is never shown.
  assign apb_pready = response_ready && active;
  assign apb_pslverr = response_error && active;

  // read data
  logic read_load;
  logic read_clk;

  assign read_load = local_response || access_capture || (access_done && access_error) || !reset_n;

  eamt_clock_gate u_read_gate (
    .clk(pclk),
    .enable(read_load),
    .test_enable(scan_en),
    .gated_clk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (!reset_n) begin
      apb_prdata <= '0;
    end else if (access_capture) begin
      apb_prdata <= access_data;
    end else if (access_done) begin
      apb_prdata <= 32'd0;
    end else begin
      apb_prdata <= local_data;
    end
  end

  // staging index and batch length
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      stage_index <= '0;
      batch_length <= '0;
    end else begin
      if (setup && local_write && index_hit) stage_index <= apb_pwdata[7:0];
      if (setup && local_write && length_hit) batch_length <= apb_pwdata[8:0];
      if (stage_done) stage_index <= stage_index + 8'd1;
    end
  end

  // staging data words
  logic data0_clk;
  logic data1_clk;
  logic data2_clk;
  logic data3_clk;

  eamt_clock_gate u_data0_gate (
    .clk(pclk),
    .enable((setup && local_write && data0_hit) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(data0_clk)
  );

  eamt_clock_gate u_data1_gate (
    .clk(pclk),
    .enable((setup && local_write && data1_hit) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(data1_clk)
  );

  eamt_clock_gate u_data2_gate (
    .clk(pclk),
    .enable((setup && local_write && data2_hit) || !reset_n),
    .test_enable(scan_en),
    .gated_clk(data2_clk)
  );

  eamt_clock_gate u_data3_gate (
    .clk(pclk),
    .enable(stage_done || !reset_n),
    .test_enable(scan_en),
    .gated_clk(data3_clk)
  );

  always_ff @(posedge data0_clk) begin
    stage_data0 <= reset_n ? apb_pwdata : 32'd0;
  end

  always_ff @(posedge data1_clk) begin
    stage_data1 <= reset_n ? apb_pwdata : 32'd0;
  end

  always_ff @(posedge data2_clk) begin
    stage_data2 <= reset_n ? apb_pwdata : 32'd0;
  end

  always_ff @(posedge data3_clk) begin
    stage_data3 <= reset_n ? apb_pwdata : 32'd0;
  end

endmodule
