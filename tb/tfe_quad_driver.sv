module tfe_quad_driver
  import tfe_bench_pkg::*;
#(
  parameter int SLICE = 0
) (
  input  logic         clk,
  input  logic         ready,
  output logic         valid,
  output logic [255:0] coord,
  output logic [5:0]   tile_x,
  output logic [5:0]   tile_y,
  output logic         view,
  output logic [5:0]   desc
);

  int next_index = 0;
  int group_left = 0;
  int quiet_cycles = 0;
  bit taken = 1'b0;

  initial begin
    valid = 1'b0;
    coord = '0;
    tile_x = '0;
    tile_y = '0;
    view = 1'b0;
    desc = '0;
  end

  // TRANSFERS
  always @(posedge clk) begin
    taken = valid && ready;
    if (taken) begin
      next_index++;
      if (group_left > 0) begin
        group_left--;
        if (group_left == 0)
          group_owner = -1;
      end
    end
    quiet_cycles = cluster_quiet() ? quiet_cycles + 1 : 0;
  end

  function automatic int group_size(int index);
    if (index + 1 < stream[SLICE].size() && !record_view(stream[SLICE][index]) && record_view(stream[SLICE][index + 1]))
      return 2;
    return 1;
  endfunction

  // OFFERS
  always @(negedge clk) begin
    if (offers_paused) begin
      valid = 1'b0;
    end else if (!(valid && !taken)) begin
      automatic bit offer = 1'b0;

      if (next_index < offer_limit[SLICE] && next_index < stream[SLICE].size()) begin
        case (offer_mode)
          OFFER_ALWAYS:
            offer = 1'b1;
          OFFER_RANDOM:
            offer = $urandom_range(99) < valid_percent;
          OFFER_GROUPS: begin
            if (group_left == 0 && quiet_cycles >= 8 && group_owner < 0) begin
              group_owner = SLICE;
              group_left = group_size(next_index);
            end
            offer = group_left > 0;
          end
          default:
            offer = 1'b0;
        endcase
      end

      valid = offer;
      if (offer) begin
        automatic quad_record_t record = stream[SLICE][next_index];
        coord = record_coord(record);
        tile_x = record_tile_x(record);
        tile_y = record_tile_y(record);
        view = record_view(record);
        desc = record_desc(record);
      end
    end
    taken = 1'b0;
  end

endmodule
