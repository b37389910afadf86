// Spectrum bank fill and ownership

module engine_fill
    import cfar_engine_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        disp_start,
    input  detection_t  disp_detection,
    input  logic        disp_wr_en,
    input  logic [7:0]  disp_wr_addr,
    input  logic [31:0] disp_wr_data,
    output logic        disp_ready,

    output logic [1:0]  fill_select,
    output logic        write_enable,
    output logic [7:0]  write_addr,
    output logic [31:0] write_data,

    output logic        bank_full,
    output logic        process_bank,
    output detection_t  process_detection,
    input  logic        take,
    input  logic        release_valid,
    input  logic        release_bank
);

    typedef enum logic [1:0] {
        BANK_FREE,
        BANK_RESERVED,
        BANK_FULL,
        BANK_BUSY
    } bank_state_t;

    logic        start_q;
    detection_t  detection_q;
    bank_state_t state [2];
    bank_state_t state_next [2];
    detection_t  parameters [2];
    logic        start_pointer;
    logic        fill_pointer;
    logic        process_pointer;
    logic        start_pointer_next;
    logic        fill_pointer_next;
    logic        last_word;

    // register the dispatch inputs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_q      <= 1'b0;
            write_enable <= 1'b0;
            write_addr   <= '0;
            write_data   <= '0;
        end else begin
            start_q      <= disp_start;
            write_enable <= disp_wr_en;
            write_addr   <= disp_wr_addr;
            write_data   <= disp_wr_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detection_q <= '0;
        end else if (disp_start) begin
            detection_q <= disp_detection;
        end
    end

    assign last_word = write_enable && (write_addr == 8'd255);

    // advance the bank states
    always_comb begin
        state_next[0] = state[0];
        state_next[1] = state[1];
        if (release_valid) begin
            state_next[release_bank] = BANK_FREE;
        end
        if (take) begin
            state_next[process_pointer] = BANK_BUSY;
        end
        if (last_word) begin
            state_next[fill_pointer] = BANK_FULL;
        end
        if (start_q) begin
            state_next[start_pointer] = BANK_RESERVED;
        end
    end

    assign start_pointer_next = start_pointer ^ start_q;
    assign fill_pointer_next  = fill_pointer ^ last_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state[0]        <= BANK_FREE;
            state[1]        <= BANK_FREE;
            start_pointer   <= 1'b0;
            fill_pointer    <= 1'b0;
            process_pointer <= 1'b0;
            fill_select     <= 2'b00;
            disp_ready      <= 1'b0;
        end else begin
            state[0]        <= state_next[0];
            state[1]        <= state_next[1];
            start_pointer   <= start_pointer_next;
            fill_pointer    <= fill_pointer_next;
            process_pointer <= process_pointer ^ take;
            fill_select[0]  <= (state_next[0] == BANK_RESERVED) && !fill_pointer_next;
            fill_select[1]  <= (state_next[1] == BANK_RESERVED) && fill_pointer_next;
            disp_ready      <= (state_next[start_pointer_next] == BANK_FREE);
        end
    end

    // capture the parameters of a started detection
    for (genvar bank = 0; bank < 2; bank++) begin : g_parameters
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                parameters[bank] <= '0;
            end else if (start_q && (start_pointer == bank[0])) begin
                parameters[bank] <= detection_q;
            end
        end
    end

    assign bank_full         = (state[process_pointer] == BANK_FULL);
    assign process_bank      = process_pointer;
    assign process_detection = parameters[process_pointer];

    // catch dispatch protocol errors
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            if (start_q) begin
                assert (state[start_pointer] == BANK_FREE)
                else $error("engine_fill: detection started without a free bank");
            end
            if (write_enable) begin
                assert (fill_select[fill_pointer])
                else $error("engine_fill: spectrum word without a started detection");
            end
            if (take) begin
                assert (state[process_pointer] == BANK_FULL)
                else $error("engine_fill: processing started on a bank that is not full");
            end
            if (release_valid) begin
                assert (state[release_bank] == BANK_BUSY)
                else $error("engine_fill: release of a bank that is not busy");
            end
        end
    end

endmodule
