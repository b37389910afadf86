// Pass sequencer

module engine_sequencer
    import cfar_engine_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        bank_full,
    input  logic        process_bank,
    input  detection_t  process_detection,
    output logic        take,

    output logic        horizontal_start,
    output logic        horizontal_bank,
    output logic [2:0]  horizontal_size,
    output logic [2:0]  horizontal_shift,
    input  logic        horizontal_done,

    input  logic        list_free,
    output logic        vertical_start,
    output logic        vertical_bank,
    output logic [2:0]  vertical_size,
    output logic [1:0]  vertical_guard,
    output logic [2:0]  vertical_shift,
    output logic [15:0] vertical_scale,
    output logic [6:0]  vertical_tag,
    output logic [8:0]  vertical_range,
    output logic [6:0]  vertical_doppler,
    input  logic        vertical_done,

    output logic        refine_load
);

    typedef enum logic [1:0] {
        PASS_IDLE,
        PASS_HORIZONTAL,
        PASS_WAIT,
        PASS_VERTICAL
    } pass_state_t;

    pass_state_t state;
    logic [6:0]  held_tag;
    logic [8:0]  held_range;
    logic [6:0]  held_doppler;
    logic [1:0]  held_guard;
    logic [15:0] held_scale;
    logic [2:0]  take_size;

    // The horizontal pass of the next detection starts as soon as the
    // vertical walk has issued its last step; its parameters are held apart.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state              <= PASS_IDLE;
            held_tag           <= '0;
            held_range         <= '0;
            held_doppler       <= '0;
            held_guard         <= '0;
            held_scale         <= '0;
            horizontal_bank    <= 1'b0;
            vertical_tag       <= '0;
            vertical_range     <= '0;
            vertical_doppler   <= '0;
            vertical_guard     <= '0;
            vertical_scale     <= '0;
            vertical_bank      <= 1'b0;
            horizontal_size    <= 3'd1;
            horizontal_shift   <= 3'd2;
            vertical_size      <= 3'd1;
            vertical_shift     <= 3'd2;
        end else begin
            case (state)
                PASS_IDLE: begin
                    if (bank_full) begin
                        state           <= PASS_HORIZONTAL;
                        held_tag         <= process_detection.tag;
                        held_range       <= process_detection.range_index;
                        held_doppler     <= process_detection.doppler_index;
                        held_guard       <= process_detection.guard;
                        held_scale       <= process_detection.scale;
                        horizontal_bank  <= process_bank;
                        horizontal_size  <= take_size;
                        horizontal_shift <= rounding_shift(take_size);
                    end
                end
                PASS_HORIZONTAL: begin
                    if (horizontal_done) begin
                        state <= PASS_WAIT;
                    end
                end
                PASS_WAIT: begin
                    if (list_free) begin
                        state              <= PASS_VERTICAL;
                        vertical_tag       <= held_tag;
                        vertical_range     <= held_range;
                        vertical_doppler   <= held_doppler;
                        vertical_guard     <= held_guard;
                        vertical_scale     <= held_scale;
                        vertical_bank      <= horizontal_bank;
                        vertical_size      <= horizontal_size;
                        vertical_shift     <= horizontal_shift;
                    end
                end
                default: begin
                    if (vertical_done) begin
                        state <= PASS_IDLE;
                    end
                end
            endcase
        end
    end

    assign take             = (state == PASS_IDLE) && bank_full;
    assign vertical_start   = (state == PASS_WAIT) && list_free;
    assign refine_load      = (state == PASS_VERTICAL) && vertical_done;

    // start the horizontal pass one cycle after the take
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            horizontal_start <= 1'b0;
        end else begin
            horizontal_start <= take;
        end
    end

    // window size K and rounding shift, registered for each pass
    assign take_size        = 3'({1'b0, process_detection.guard} + process_detection.train);

endmodule
