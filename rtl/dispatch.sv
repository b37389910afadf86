// Engine dispatch

module dispatch (
    input  logic        clk,
    input  logic        rst_n,

    // descriptor queue head
    input  logic        head_valid,
    input  logic [31:0] head_data,
    output logic        pop,

    // reorder slots
    input  logic        alloc_ready,
    input  logic [6:0]  alloc_tag,
    output logic        alloc,

    // parameters held in the core
    input  logic [1:0]  cfar_guard,
    input  logic [2:0]  cfar_train,
    input  logic [15:0] cfar_scale,
    input  logic [15:0] stride,

    // gather reservations and words
    input  logic        reserve_ready,
    output logic        reserve,
    output logic [1:0]  reserve_engine,
    output logic [15:0] reserve_base,
    output logic [15:0] reserve_stride,
    input  logic        word_valid,
    input  logic [31:0] word_data,
    input  logic [7:0]  word_addr,
    input  logic [1:0]  word_engine,

    // dispatch bus towards the repeaters
    input  logic [3:0]  engine_ready,
    output logic [3:0]  disp_start,
    output logic [6:0]  disp_tag,
    output logic [8:0]  disp_range,
    output logic [6:0]  disp_doppler,
    output logic [1:0]  disp_guard,
    output logic [2:0]  disp_train,
    output logic [15:0] disp_scale,
    output logic [3:0]  disp_wr_en,
    output logic [7:0]  disp_wr_addr,
    output logic [31:0] disp_wr_data
);

    // An engine's disp_ready needs eight cycles to show its own start.
    localparam logic [3:0] HOLDOFF = 4'd8;

    logic [3:0] holdoff [4];
    logic [3:0] eligible;
    logic [1:0] last_engine;
    logic [1:0] choice;
    logic       found;
    logic       start;

    // pick an engine round robin
    always_comb begin
        for (int engine = 0; engine < 4; engine++) begin
            eligible[engine] = engine_ready[engine] && (holdoff[engine] == 4'd0);
        end
    end

    always_comb begin
        choice = last_engine;
        found  = 1'b0;
        for (int step = 1; step <= 4; step++) begin
            if (!found && eligible[2'(last_engine + 2'(step))]) begin
                choice = 2'(last_engine + 2'(step));
                found  = 1'b1;
            end
        end
    end

    assign start = found && head_valid && alloc_ready && reserve_ready;

    // claim descriptor, slot and gather entry together
    assign pop            = start;
    assign alloc          = start;
    assign reserve        = start;
    assign reserve_engine = choice;
    assign reserve_base   = head_data[15:0];
    assign reserve_stride = stride;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_engine <= 2'd3;
            for (int engine = 0; engine < 4; engine++) begin
                holdoff[engine] <= '0;
            end
        end else begin
            if (start) begin
                last_engine <= choice;
            end
            for (int engine = 0; engine < 4; engine++) begin
                if (start && choice == 2'(engine)) begin
                    holdoff[engine] <= HOLDOFF;
                end else if (holdoff[engine] != 4'd0) begin
                    holdoff[engine] <= holdoff[engine] - 4'd1;
                end
            end
        end
    end

    // register the start and its fields
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disp_start   <= '0;
            disp_tag     <= '0;
            disp_range   <= '0;
            disp_doppler <= '0;
            disp_guard   <= '0;
            disp_train   <= '0;
            disp_scale   <= '0;
        end else begin
            disp_start <= start ? (4'b0001 << choice) : 4'b0000;
            if (start) begin
                disp_tag     <= alloc_tag;
                disp_range   <= head_data[31:23];
                disp_doppler <= head_data[22:16];
                disp_guard   <= cfar_guard;
                disp_train   <= cfar_train;
                disp_scale   <= cfar_scale;
            end
        end
    end

    // register the word for its engine
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            disp_wr_en   <= '0;
            disp_wr_addr <= '0;
            disp_wr_data <= '0;
        end else begin
            disp_wr_en <= word_valid ? (4'b0001 << word_engine) : 4'b0000;
            if (word_valid) begin
                disp_wr_addr <= word_addr;
                disp_wr_data <= word_data;
            end
        end
    end

endmodule
