// CFAR engine package

package cfar_engine_pkg;

    // Bins tested per cycle in the vertical pass (1 or 2)
    localparam int TEST_BINS = 1;

    // Vertical pipeline latency from the last step issue to the last insertion
    localparam int VERTICAL_DRAIN = 14;

    // Horizontal pass length: 256 reads, 4 wrap-around outputs and the stage-3 delay
    localparam int HORIZONTAL_CYCLES = 263;

    // detection parameters, captured at disp_start
    typedef struct packed {
        logic [6:0]  tag;
        logic [8:0]  range_index;
        logic [6:0]  doppler_index;
        logic [1:0]  guard;
        logic [2:0]  train;
        logic [15:0] scale;
    } detection_t;

    // one step of a vertical walk
    typedef struct packed {
        logic       valid;
        logic       first;
        logic       push;
        logic       test;
        logic       ring_write;
        logic [3:0] raw_row;
        logic [3:0] row;
        logic [3:0] walk;
    } step_t;

    // rounding shift of the stored sums for window size K
    function automatic logic [2:0] rounding_shift(input logic [2:0] size);
        case (size)
            3'd1:    rounding_shift = 3'd2;
            3'd2:    rounding_shift = 3'd3;
            3'd3:    rounding_shift = 3'd3;
            default: rounding_shift = 3'd4;
        endcase
    endfunction

endpackage
