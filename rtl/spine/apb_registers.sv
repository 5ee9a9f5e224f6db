// APB register file in pclk, with the handshakes into the core domain.
module apb_registers
  import tfe_pkg::*;
(
  input  logic                               pclk,
  input  logic                               presetn,
  input  logic                               scan_en,

  // APB
  input  logic                               apb_psel,
  input  logic                               apb_penable,
  input  logic                               apb_pwrite,
  input  logic [11:0]                        apb_paddr,
  input  logic [31:0]                        apb_pwdata,
  output logic [31:0]                        apb_prdata,
  output logic                               apb_pready,
  output logic                               apb_pslverr,

  // LOAD HANDSHAKE
  output logic                               load_request,
  input  logic                               load_ack,       // clk domain
  output logic [SLICES-1:0]                  load_mask,
  output logic [1:0]                         load_target,
  output logic [6:0]                         load_address,
  output logic [DESC_BITS-1:0]               load_data,

  // BIST HANDSHAKE
  output logic                               bist_request,
  input  logic                               bist_ack,       // clk domain
  input  logic                               bist_run_done,  // clk domain
  input  logic [SLICES*MACROS_PER_SLICE-1:0] bist_run_fail,  // clk domain, static while done

  // CORE RESET FLAG
  input  logic                               core_reset_flag,  // clk domain
  output logic                               core_reset_ack
);

  localparam logic [31:0] ID_VALUE = 32'h5446_4531;
  localparam int DATA_WORDS = DESC_BITS / 32;
  localparam int TABLE_BITS = SLICES * 3;

  // ADDRESSES
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_STATUS = 12'h004;
  localparam logic [11:0] ADDRESS_BIST_CTRL = 12'h008;
  localparam logic [11:0] ADDRESS_BIST_FAIL = 12'h00C;
  localparam logic [11:0] ADDRESS_LOAD_CMD = 12'h010;
  localparam logic [6:0]  ADDRESS_LOAD_DATA = 7'h01;  // paddr[11:5] of 0x020 to 0x03C

  logic                               core_reset;
  logic                               load_ack_armed;
  logic                               load_ack_active;
  logic                               bist_ack_armed;
  logic                               bist_ack_active;
  logic                               run_done_synced;

  logic                               load_waiting;
  logic                               bist_waiting;
  logic                               access_idle;
  logic                               decode;
  logic                               hit_id;
  logic                               hit_status;
  logic                               hit_bist_ctrl;
  logic                               hit_bist_fail;
  logic                               hit_load_cmd;
  logic                               hit_load_data;
  logic                               command_blocked;
  logic                               load_command_bad;
  logic                               load_start;
  logic                               bist_start;
  logic                               access_error;
  logic [31:0]                        read_data;

  logic                               bist_busy;
  logic                               bist_done;
  logic                               bist_aborted;
  logic [SLICES*MACROS_PER_SLICE-1:0] bist_fail;
  logic [TABLE_BITS-1:0]              tables_valid;
  logic [TABLE_BITS-1:0]              tables_loaded;
  logic                               load_finished;
  logic                               bist_started;
  logic                               run_finished;
  logic [DATA_WORDS-1:0][31:0]        data_word;
  logic                               command_clk;
  logic                               fail_clk;

  // CROSSINGS FROM CLK
  // The core reset flag's synchronizer keeps running through an APB reset, so that STATUS shows
  // the flag from the first access after presetn.
  sync_cell u_core_reset_sync (
    .clk     (pclk),
    .rst_n   (1'b1),
    .data_in (core_reset_flag),
    .data_out(core_reset)
  );

  sync_cell u_run_done_sync (
    .clk     (pclk),
    .rst_n   (presetn),
    .data_in (bist_run_done),
    .data_out(run_done_synced)
  );

  handshake_sync u_load_ack_sync (
    .clk    (pclk),
    .rst_n  (presetn),
    .line_in(load_ack),
    .armed  (load_ack_armed),
    .active (load_ack_active)
  );

  handshake_sync u_bist_ack_sync (
    .clk    (pclk),
    .rst_n  (presetn),
    .line_in(bist_ack),
    .armed  (bist_ack_armed),
    .active (bist_ack_active)
  );

  // The flag is acknowledged whenever it is seen, even straight after an APB reset, because
  // the core side holds it until the acknowledge comes.
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      core_reset_ack <= 1'b0;
    end else begin
      core_reset_ack <= core_reset;
    end
  end

  // DECODE
  assign access_idle = !load_waiting && !bist_waiting && !apb_pready;
  assign decode = access_idle && apb_psel;

  assign hit_id = apb_paddr == ADDRESS_ID;
  assign hit_status = apb_paddr == ADDRESS_STATUS;
  assign hit_bist_ctrl = apb_paddr == ADDRESS_BIST_CTRL;
  assign hit_bist_fail = apb_paddr == ADDRESS_BIST_FAIL;
  assign hit_load_cmd = apb_paddr == ADDRESS_LOAD_CMD;
  assign hit_load_data = apb_paddr[11:5] == ADDRESS_LOAD_DATA && apb_paddr[1:0] == 2'b00;

  assign command_blocked = core_reset || bist_busy;
  assign load_command_bad = apb_pwdata[3:0] == 4'd0
                         || apb_pwdata[5:4] == 2'd3
                         || (apb_pwdata[5:4] == LOAD_DESCRIPTOR && apb_pwdata[14]);
  assign load_start = apb_pwrite && hit_load_cmd;
  assign bist_start = apb_pwrite && hit_bist_ctrl && apb_pwdata[0];

  assign access_error = !(hit_id || hit_status || hit_bist_ctrl || hit_bist_fail || hit_load_cmd || hit_load_data)
                     || (apb_pwrite && (hit_id || hit_status || hit_bist_fail))
                     || (load_start && (command_blocked || load_command_bad))
                     || (bist_start && command_blocked);

  always_comb begin
    read_data = '0;
    if (hit_id) begin
      read_data = ID_VALUE;
    end
    if (hit_status) begin
      read_data = {12'd0, tables_valid, 4'd0, bist_aborted, bist_done, bist_busy, core_reset};
    end
    if (hit_bist_fail) begin
      read_data = 32'(bist_fail);
    end
    if (hit_load_data) begin
      read_data = data_word[apb_paddr[4:2]];
    end
  end

  always_comb begin
    tables_loaded = '0;
    for (int s = 0; s < SLICES; s++) begin
      for (int t = 0; t < 3; t++) begin
        tables_loaded[3*s+t] = load_mask[s] && load_target == 2'(t);
      end
    end
  end

  // ACCESS SEQUENCE
  always_ff @(posedge pclk) begin
    if (!presetn) begin
      load_waiting <= 1'b0;
      bist_waiting <= 1'b0;
      load_request <= 1'b0;
      bist_request <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= '0;
    end else begin
      if (apb_pready && apb_psel && apb_penable) begin
        apb_pready <= 1'b0;
        apb_pslverr <= 1'b0;
        apb_prdata <= '0;
      end

      if (decode) begin
        if (!access_error && load_start) begin
          load_waiting <= 1'b1;
        end else if (!access_error && bist_start) begin
          bist_waiting <= 1'b1;
        end else begin
          apb_pready <= 1'b1;
          apb_pslverr <= access_error;
          apb_prdata <= apb_pwrite ? 32'd0 : read_data;
        end
      end

      if (load_waiting) begin
        if (core_reset) begin
          load_waiting <= 1'b0;
          load_request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (load_finished) begin
          load_waiting <= 1'b0;
          load_request <= 1'b0;
          apb_pready <= 1'b1;
        end else if (load_ack_armed && !load_ack_active) begin
          load_request <= 1'b1;
        end
      end

      if (bist_waiting) begin
        if (core_reset) begin
          bist_waiting <= 1'b0;
          bist_request <= 1'b0;
          apb_pready <= 1'b1;
          apb_pslverr <= 1'b1;
        end else if (bist_started) begin
          bist_waiting <= 1'b0;
          bist_request <= 1'b0;
          apb_pready <= 1'b1;
        end else if (bist_ack_armed && !bist_ack_active) begin
          bist_request <= 1'b1;
        end
      end
    end
  end

  // STATUS
  // The done of a run is looked at only once the start handshake has closed, because the
  // core side clears its done before it acknowledges the start.
  assign load_finished = load_waiting && !core_reset && load_request && load_ack_active;
  assign bist_started = bist_waiting && !core_reset && bist_request && bist_ack_active;
  assign run_finished = bist_busy && !core_reset && !bist_request && bist_ack_armed && !bist_ack_active && run_done_synced;

  always_ff @(posedge pclk) begin
    if (!presetn) begin
      bist_busy <= 1'b0;
      bist_done <= 1'b0;
      bist_aborted <= 1'b0;
      tables_valid <= '0;
    end else begin
      if (load_finished) begin
        tables_valid <= tables_valid | tables_loaded;
      end

      if (bist_started) begin
        bist_busy <= 1'b1;
        bist_done <= 1'b0;
        bist_aborted <= 1'b0;
        tables_valid <= '0;
      end else if (bist_busy && core_reset) begin
        bist_busy <= 1'b0;
        bist_aborted <= 1'b1;
      end else if (run_finished) begin
        bist_busy <= 1'b0;
        bist_done <= 1'b1;
      end
    end
  end

  // The fail bits cross as held data, qualified by the synchronized done.
  clock_gate u_fail_gate (
    .clk        (pclk),
    .enable     (!presetn || bist_started || run_finished),
    .test_enable(scan_en),
    .gated_clk  (fail_clk)
  );

  always_ff @(posedge fail_clk) begin
    if (!presetn) begin
      bist_fail <= '0;
    end else begin
      bist_fail <= run_finished ? bist_run_fail : '0;
    end
  end

  // LOAD COMMAND AND DATA
  clock_gate u_command_gate (
    .clk        (pclk),
    .enable     (!presetn || (decode && !access_error && load_start)),
    .test_enable(scan_en),
    .gated_clk  (command_clk)
  );

  always_ff @(posedge command_clk) begin
    if (!presetn) begin
      load_mask <= '0;
      load_target <= 2'd0;
      load_address <= 7'd0;
    end else begin
      load_mask <= apb_pwdata[3:0];
      load_target <= apb_pwdata[5:4];
      load_address <= apb_pwdata[14:8];
    end
  end

  for (genvar k = 0; k < DATA_WORDS; k++) begin : g_data
    logic        word_clk;
    logic [31:0] word;

    clock_gate u_word_gate (
      .clk        (pclk),
      .enable     (!presetn || (decode && apb_pwrite && hit_load_data && apb_paddr[4:2] == 3'(k))),
      .test_enable(scan_en),
      .gated_clk  (word_clk)
    );

    always_ff @(posedge word_clk) begin
      if (!presetn) begin
        word <= '0;
      end else begin
        word <= apb_pwdata;
      end
    end

    assign data_word[k] = word;
  end

  assign load_data = data_word;

endmodule
