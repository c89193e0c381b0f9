// ============================================================================
// rdv_gather.v  OR of the slices' status and retransmit buses
// ============================================================================

`default_nettype none

module rdv_gather #(
  parameter integer COLUMNS = 4            // slices per row, west to east
) (
  input  wire [7:0]   slice_sts_valid,
  input  wire [255:0] slice_sts_data,
  input  wire [7:0]   slice_rtx_valid,
  input  wire [319:0] slice_rtx_data,

  output wire         sts_valid,
  output wire [31:0]  sts_data,
  output wire         rtx_valid,
  output wire [39:0]  rtx_data
);

  localparam integer WIDTH = 1 + 32 + 1 + 40;

  // One word of every bus per slice: sts_valid, sts_data, rtx_valid, rtx_data
  function [WIDTH-1:0] slice_word;
    input integer slice;
    begin
      slice_word = {slice_sts_valid[slice], slice_sts_data[slice*32 +: 32],
                    slice_rtx_valid[slice], slice_rtx_data[slice*40 +: 40]};
    end
  endfunction

  // Idle slices drive zeros, so an OR merges the buses. It runs as a chain
  // from the west column to the east strip, and its nets are kept, because a
  // balanced tree would draw every slice's bus to one place in the spine.
  (* keep *) wire [WIDTH-1:0] column_or [0:COLUMNS-1];

  genvar column;
  generate
    for (column = 0; column < COLUMNS; column = column + 1) begin : g_column
      if (column == 0) begin : g_first
        assign column_or[column] = slice_word(column) | slice_word(column + COLUMNS);
      end else begin : g_next
        assign column_or[column] = column_or[column - 1]
                                 | slice_word(column) | slice_word(column + COLUMNS);
      end
    end
  endgenerate

  assign {sts_valid, sts_data, rtx_valid, rtx_data} = column_or[COLUMNS-1];

endmodule

`default_nettype wire
