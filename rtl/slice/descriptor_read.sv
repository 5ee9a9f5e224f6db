// Descriptor table access (S2, S3) and the load port.
module descriptor_read
  import tfe_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       stall,

  // LOAD PORT
  input  logic                       load_valid,
  input  logic [1:0]                 load_target,
  input  logic [6:0]                 load_addr,
  input  logic [1:0]                 load_beat,
  input  logic [63:0]                load_data,
  output logic                       load_done,

  // LOAD WORD
  output logic                       load_request,
  input  logic                       load_taken,
  output logic [1:0]                 load_word_target,
  output logic [6:0]                 load_word_addr,
  output logic [63:0]                load_word_data,

  // PIPELINE
  input  logic                       s1_valid,
  input  logic                       s1_load,
  input  logic [DESC_INDEX_BITS-1:0] s1_desc,
  input  logic                       s3_valid,

  // DESCRIPTOR COLLAR
  output logic                       desc_en,
  output logic                       desc_we,
  output logic [5:0]                 desc_addr,
  output logic [DESC_BITS-1:0]       desc_wdata,
  input  logic [DESC_BITS-1:0]       desc_rdata,

  // S4
  output logic [LINE_BITS-1:0]       s4_base_line,
  output logic [3:0]                 s4_width_log2,
  output logic [3:0]                 s4_height_log2,
  output logic [3:0]                 s4_min_lod,
  output logic [3:0]                 s4_max_lod
);

  localparam int FIELD_BITS = LINE_BITS + 16;  // base_line to max_lod

  // LOAD PORT REGISTERS
  logic       load_valid_q;
  logic [1:0] load_beat_q;
  logic       load_port_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      load_valid_q <= 1'b0;
    else
      load_valid_q <= load_valid;
  end

  clock_gate u_gate_load_port (
    .clk        (clk),
    .enable     (load_valid),
    .test_enable(scan_en),
    .gated_clk  (load_port_clk)
  );

  always_ff @(posedge load_port_clk) begin
    load_word_target <= load_target;
    load_word_addr <= load_addr;
    load_beat_q <= load_beat;
    load_word_data <= load_data;
  end

  // DESCRIPTOR ASSEMBLY
  // Beat 3 and a map word are written straight from the port register, which holds
  // until load_done because the spine sends nothing new before it.
  logic descriptor_beat;

  assign descriptor_beat = load_valid_q & (load_word_target == LOAD_DESCRIPTOR);

  for (genvar b = 0; b < 3; b++) begin : g_beat
    logic        beat_clk;
    logic [63:0] word;

    clock_gate u_gate_beat (
      .clk        (clk),
      .enable     (descriptor_beat & (load_beat_q == 2'(b))),
      .test_enable(scan_en),
      .gated_clk  (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
      word <= load_word_data;
    end
  end

  // LOAD SEQUENCE
  logic word_complete;
  logic load_write;
  logic load_at_pins;

  assign word_complete = load_valid_q & (load_word_target != LOAD_DESCRIPTOR || load_beat_q == 2'd3);
  assign load_write = s1_load & !stall;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_request <= 1'b0;
      load_at_pins <= 1'b0;
      load_done <= 1'b0;
    end else begin
      if (word_complete)
        load_request <= 1'b1;
      else if (load_taken)
        load_request <= 1'b0;
      load_at_pins <= load_write;
      load_done <= load_at_pins;
    end
  end

  // DESCRIPTOR COLLAR
  assign desc_en = !stall & (s1_valid | (s1_load & (load_word_target == LOAD_DESCRIPTOR)));
  assign desc_we = s1_load;
  assign desc_addr = s1_load ? load_word_addr[5:0] : s1_desc;
  assign desc_wdata = {load_word_data, g_beat[2].word, g_beat[1].word, g_beat[0].word};

  // S3 HOLD
  // The macro output changes with the next access even while the pipeline holds, so
  // the fields of a stalled S3 quad are kept aside until it moves on.
  logic                  held;
  logic [FIELD_BITS-1:0] held_fields;
  logic [FIELD_BITS-1:0] s3_fields;
  logic                  hold_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      held <= 1'b0;
    else if (!stall)
      held <= 1'b0;
    else if (s3_valid)
      held <= 1'b1;
  end

  clock_gate u_gate_hold (
    .clk        (clk),
    .enable     (stall & s3_valid & !held),
    .test_enable(scan_en),
    .gated_clk  (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    held_fields <= desc_rdata[FIELD_BITS-1:0];
  end

  assign s3_fields = held ? held_fields : desc_rdata[FIELD_BITS-1:0];

  // S4
  logic s4_clk;

  clock_gate u_gate_s4 (
    .clk        (clk),
    .enable     (!stall & s3_valid),
    .test_enable(scan_en),
    .gated_clk  (s4_clk)
  );

  always_ff @(posedge s4_clk) begin
    {s4_max_lod, s4_min_lod, s4_height_log2, s4_width_log2, s4_base_line} <= s3_fields;
  end

endmodule
