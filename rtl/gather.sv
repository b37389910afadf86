// Spectrum gather and read credits

module gather (
    input  logic        clk,
    input  logic        rst_n,

    // reservations from the dispatch
    input  logic        reserve,
    input  logic [1:0]  reserve_engine,
    input  logic [15:0] reserve_base,
    input  logic [15:0] reserve_stride,
    output logic        reserve_ready,
    output logic        pending,

    // spectrum memory
    output logic        gth_req_valid,
    output logic [15:0] gth_req_addr,
    input  logic        gth_req_ready,
    input  logic        gth_rd_valid,
    input  logic [31:0] gth_rd_data,
    output logic        gth_rd_credit,

    // words towards the dispatch register
    output logic        word_valid,
    output logic [31:0] word_data,
    output logic [7:0]  word_addr,
    output logic [1:0]  word_engine
);

    localparam int DEPTH = 8;
    localparam logic [4:0] START_CREDITS = 5'd16;

    logic [1:0]  entry_engine [DEPTH];
    logic [15:0] entry_base   [DEPTH];
    logic [15:0] entry_stride [DEPTH];
    logic [3:0]  reserve_pointer;
    logic [3:0]  request_pointer;
    logic [3:0]  word_pointer;

    logic        walk_active;
    logic [3:0]  walk_row;
    logic [15:0] walk_addr;
    logic [15:0] walk_stride;
    logic        walk_load;
    logic        request_load;

    logic        port_valid;
    logic [31:0] port_data;
    logic [7:0]  word_count;

    logic        memory_seen;
    logic [4:0]  start_credits;
    logic        start_grant;
    logic [1:0]  credit_pipe;

    // reservation table
    assign reserve_ready = !((reserve_pointer[3] != word_pointer[3])
                          && (reserve_pointer[2:0] == word_pointer[2:0]));
    assign pending       = reserve_pointer != word_pointer;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reserve_pointer <= '0;
            for (int index = 0; index < DEPTH; index++) begin
                entry_engine[index] <= '0;
                entry_base[index]   <= '0;
                entry_stride[index] <= '0;
            end
        end else if (reserve) begin
            reserve_pointer                     <= reserve_pointer + 4'd1;
            entry_engine[reserve_pointer[2:0]] <= reserve_engine;
            entry_base[reserve_pointer[2:0]]   <= reserve_base;
            entry_stride[reserve_pointer[2:0]] <= reserve_stride;
        end
    end

    // Request side: walk the rows of each reserved detection

    assign request_load = !gth_req_valid || gth_req_ready;
    assign walk_load    = !walk_active && (request_pointer != reserve_pointer);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walk_active     <= 1'b0;
            walk_row        <= '0;
            walk_addr       <= '0;
            walk_stride     <= '0;
            request_pointer <= '0;
        end else if (walk_load) begin
            walk_active <= 1'b1;
            walk_row    <= '0;
            walk_addr   <= entry_base[request_pointer[2:0]];
            walk_stride <= entry_stride[request_pointer[2:0]];
        end else if (walk_active && request_load) begin
            walk_row  <= walk_row + 4'd1;
            walk_addr <= walk_addr + walk_stride;
            if (walk_row == 4'd15) begin
                walk_active     <= 1'b0;
                request_pointer <= request_pointer + 4'd1;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            gth_req_valid <= 1'b0;
            gth_req_addr  <= '0;
        end else if (request_load) begin
            gth_req_valid <= walk_active;
            gth_req_addr  <= walk_addr;
        end
    end

    // Word side: register the port and count words per detection

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_data  <= '0;
        end else begin
            port_valid <= gth_rd_valid;
            if (gth_rd_valid) begin
                port_data <= gth_rd_data;
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count   <= '0;
            word_pointer <= '0;
        end else if (port_valid) begin
            word_count <= word_count + 8'd1;
            if (word_count == 8'd255) begin
                word_pointer <= word_pointer + 4'd1;
            end
        end
    end

    assign word_valid  = port_valid;
    assign word_data   = port_data;
    assign word_addr   = word_count;
    assign word_engine = entry_engine[word_pointer[2:0]];

    // Credits

    // The memory may raise gth_req_ready only once it counts credits, so the
    // starting credits wait for the first sample of it after reset.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            memory_seen <= 1'b0;
        end else if (gth_req_ready) begin
            memory_seen <= 1'b1;
        end
    end

    // A word's credit leaves in the cycle of its SRAM write, four edges after
    // the port register. A starting credit takes only a cycle that no word
    // credit needs.
    assign start_grant = memory_seen && (start_credits != 5'd0) && !credit_pipe[1];

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            start_credits <= START_CREDITS;
            credit_pipe   <= '0;
            gth_rd_credit <= 1'b0;
        end else begin
            if (start_grant) begin
                start_credits <= start_credits - 5'd1;
            end
            credit_pipe   <= {credit_pipe[0], port_valid};
            gth_rd_credit <= credit_pipe[1] || start_grant;
        end
    end

    // Protocol checks

    logic [4:0] credits_out;
    logic [7:0] rows_out;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credits_out <= '0;
            rows_out    <= '0;
        end else begin
            credits_out <= credits_out + {4'd0, gth_rd_credit} - {4'd0, gth_rd_valid};
            rows_out    <= rows_out + {7'd0, gth_req_valid && gth_req_ready}
                                    - {7'd0, port_valid && (word_count[3:0] == 4'd15)};
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            assert (!(gth_rd_valid && credits_out == 5'd0))
            else $error("gather: word arrived with no credit outstanding");
            assert (!(port_valid && !pending))
            else $error("gather: word arrived with no reserved detection");
            assert (!(port_valid && rows_out == 8'd0))
            else $error("gather: word arrived for a row not requested");
            assert (credits_out <= 5'd16)
            else $error("gather: more than 16 credits outstanding");
        end
    end

endmodule
