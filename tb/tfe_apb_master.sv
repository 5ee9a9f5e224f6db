module tfe_apb_master
  import tfe_bench_pkg::*;
(
  input  logic        pclk,
  input  logic        presetn,
  output logic        psel,
  output logic        penable,
  output logic        pwrite,
  output logic [11:0] paddr,
  output logic [31:0] pwdata,
  input  logic [31:0] prdata,
  input  logic        pready,
  input  logic        pslverr
);

  longint access_start = 0;                // core cycle at the setup edge of the last access
  longint access_end = 0;                  // core cycle at its completing edge
  int     wait_states = 0;
  bit     dropped = 1'b0;                  // the last access was cut by presetn
  bit     busy = 1'b0;
  int     wait_limit = 4000;

  // Table word whose change window follows the next access
  bit         track_window = 1'b0;
  logic [3:0] window_mask = '0;
  int         window_target = 0;
  int         window_word = 0;

  initial begin
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
  end

  // One access, setup phase at the next rising edge of pclk. Back-to-back calls leave no idle cycle.
  task automatic transfer(input bit write, input logic [11:0] address, input logic [31:0] wdata,
                          output logic [31:0] rdata, output bit error);
    while (busy)
      @(negedge pclk);
    busy = 1'b1;
    dropped = 1'b0;
    if (address == ADDR_LOAD_CMD || address == ADDR_BIST_CTRL)
      core_commands++;
    rdata = '0;
    error = 1'b0;

    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = write ? wdata : $urandom();
    @(posedge pclk);
    access_start = cycle;
    if (track_window)
      for (int s = 0; s < 4; s++)
        if (window_mask[s])
          change_start[s][window_target][window_word] = cycle;

    @(negedge pclk);
    penable = 1'b1;
    wait_states = 0;
    forever begin
      @(posedge pclk);
      if (!presetn) begin
        dropped = 1'b1;
        break;
      end
      if (pready)
        break;
      wait_states++;
      if (wait_states > wait_limit) begin
        fail($sformatf("APB access to %03h waits more than %0d cycles", address, wait_limit));
        break;
      end
    end
    access_end = cycle;
    rdata = prdata;
    error = pslverr;
    if (trace)
      note($sformatf("%0d APB %s %03h data %08h pslverr %0d waits %0d%s", cycle, write ? "write" : "read", address,
                     write ? wdata : prdata, pslverr, wait_states, dropped ? " dropped" : ""));
    if (track_window && !dropped)
      for (int s = 0; s < 4; s++)
        if (window_mask[s])
          change_end[s][window_target][window_word] = cycle;

    #1;
    psel = 1'b0;
    penable = 1'b0;
    busy = 1'b0;
    if (address == ADDR_LOAD_CMD || address == ADDR_BIST_CTRL)
      core_commands--;
    progress();
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data, output bit error);
    logic [31:0] unused;
    transfer(1'b1, address, data, unused, error);
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data, output bit error);
    transfer(1'b0, address, '0, data, error);
  endtask

  // Plain registers answer in the access phase, so a checked access allows no wait state
  task automatic write_plain(input logic [11:0] address, input logic [31:0] data, input bit expect_error);
    bit error;
    write(address, data, error);
    if (wait_states != 0)
      fail($sformatf("APB write to %03h took %0d wait states", address, wait_states));
    if (error != expect_error)
      fail($sformatf("APB write to %03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic read_plain(input logic [11:0] address, output logic [31:0] data, input bit expect_error);
    bit error;
    read(address, data, error);
    if (wait_states != 0)
      fail($sformatf("APB read of %03h took %0d wait states", address, wait_states));
    if (error != expect_error)
      fail($sformatf("APB read of %03h: pslverr %0d, expected %0d", address, error, expect_error));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask);
    logic [31:0] data;
    read_plain(address, data, 1'b0);
    if ((data & mask) != (expected & mask))
      fail($sformatf("APB read of %03h gave %08h, expected %08h (mask %08h)", address, data, expected, mask));
  endtask

endmodule
