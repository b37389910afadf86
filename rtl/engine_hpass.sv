// Horizontal training-sum pass

module engine_hpass
    import cfar_engine_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic [2:0]  size,
    input  logic [2:0]  shift,
    output logic        done,

    output logic        read_enable,
    output logic [7:0]  read_addr,
    input  logic [31:0] read_data,

    output logic        ring_write_enable,
    output logic        ring_write_ring,
    output logic [3:0]  ring_write_row,
    output logic [31:0] ring_write_data,
    output logic        ring_read_enable,
    output logic [3:0]  ring_read_row,
    output logic        ring_read_next,
    output logic [3:0]  ring_read_row_next,
    input  logic [31:0] ring0_data,
    input  logic [31:0] ring1_data,

    output logic        sum_write,
    output logic [7:0]  sum_addr,
    output logic [31:0] sum_data
);

    localparam logic [8:0] LAST_COUNT = 9'(HORIZONTAL_CYCLES - 1);

    logic        active;
    logic [8:0]  count;

    logic [8:0]  next_data_count;
    logic [8:0]  data_count;
    logic        data_valid;
    logic        data_read;
    logic [3:0]  data_position;
    logic [3:0]  data_row;

    logic        data_main;
    logic        data_wrap;
    logic [3:0]  data_previous_row;
    logic [7:0]  data_addr;

    logic        main_output;
    logic        wrap_output;
    logic [3:0]  use_head;
    logic [1:0]  head_pick [4];
    logic [7:0]  output_addr;
    logic        previous_parity;
    logic [31:0] head_ring0;
    logic [31:0] head_ring1;

    logic        window_clk;
    logic [31:0] window [5];
    logic [31:0] head_first [2];
    logic [31:0] head_last [2];
    logic [31:0] head [4];
    logic [31:0] slot [5];
    logic [15:0] bin [10];

    logic        pair_valid;
    logic [7:0]  pair_addr;
    logic [16:0] pair_sum [4];
    logic [15:0] even_extra;
    logic [15:0] odd_extra;
    logic [3:0]  round_half;
    logic [2:0]  round_shift;
    logic [19:0] even_sum;
    logic [19:0] odd_sum;
    logic [15:0] even_rounded;
    logic [15:0] odd_rounded;

    // count the pass
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            count  <= '0;
        end else if (start) begin
            active <= 1'b1;
            count  <= '0;
        end else if (active) begin
            if (count == LAST_COUNT) begin
                active <= 1'b0;
            end
            count <= count + 9'd1;
        end
    end

    assign done = active && (count == LAST_COUNT);

    // read each row from word 14 on, so the wrapped words come first
    assign read_enable = active && !count[8];
    assign read_addr   = {count[7:4], count[3:0] + 4'd14};

    // stage 2: read data arrives, two cycles after the read
    assign next_data_count = count - 9'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            data_count        <= '0;
            data_valid        <= 1'b0;
            data_previous_row <= '0;
        end else begin
            data_count        <= next_data_count;
            data_valid        <= active && !start && (count >= 9'd1) && (count <= 9'd260);
            data_previous_row <= next_data_count[7:4] - 4'd1;
        end
    end

    assign data_read     = data_valid && !data_count[8];
    assign data_position = data_count[3:0];
    assign data_row      = data_count[7:4];

    // keep words 15 and 0 in the window, 14 and 1 here
    assign ring_write_enable = data_read && ((data_position == 4'd1) || (data_position == 4'd2));
    assign ring_write_ring   = (data_position == 4'd1);
    assign ring_write_row    = data_row;
    assign ring_write_data   = read_data;

    for (genvar parity = 0; parity < 2; parity++) begin : g_head
        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head_first[parity] <= '0;
            end else if (data_read && (data_position == 4'd0) && (data_row[0] == parity[0])) begin
                head_first[parity] <= read_data;
            end
        end

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                head_last[parity] <= '0;
            end else if (data_read && (data_position == 4'd3) && (data_row[0] == parity[0])) begin
                head_last[parity] <= read_data;
            end
        end
    end

    // shift the five-word window
    clock_gate u_window_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (data_valid),
        .test_enable (scan_en),
        .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 5; index++) begin
                window[index] <= '0;
            end
        end else begin
            window[0] <= read_data;
            for (int index = 1; index < 5; index++) begin
                window[index] <= window[index - 1];
            end
        end
    end

    // stage 2: decode the output of the next cycle and fetch words 15 and 0
    // of the previous row from the window rings
    assign data_main         = data_valid && (data_position >= 4'd4) && !data_count[8];
    assign data_wrap         = data_valid && (data_position <= 4'd3) && (data_count[8:4] != 5'd0);
    assign data_addr         = data_main ? {data_row, data_position - 4'd4}
                                         : {data_previous_row, data_position + 4'd12};

    // The pass owns the ring read port while it is active. The window
    // registers the read row itself, so it takes the values of the next cycle.
    assign ring_read_enable   = active;
    assign ring_read_row      = data_previous_row;
    assign ring_read_next     = start || (active && (count != LAST_COUNT));
    assign ring_read_row_next = next_data_count[7:4] - 4'd1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            main_output     <= 1'b0;
            wrap_output     <= 1'b0;
            output_addr     <= '0;
            previous_parity <= 1'b0;
            head_ring0      <= '0;
            head_ring1      <= '0;
            use_head        <= '0;
            for (int index = 0; index < 4; index++) begin
                head_pick[index] <= '0;
            end
        end else begin
            main_output     <= data_main;
            wrap_output     <= data_wrap;
            output_addr     <= data_addr;
            previous_parity <= data_previous_row[0];
            head_ring0      <= ring0_data;
            head_ring1      <= ring1_data;
            for (int index = 0; index < 4; index++) begin
                use_head[index]  <= data_wrap && (index <= int'(data_position));
                head_pick[index] <= 2'(int'(data_position) - index);
            end
        end
    end

    // stage 3: one output word per cycle

    // Words 12 to 15 of a row are finished in the first four cycles of the
    // next row. The window slots that already hold the next row take the
    // stored first four words of the finished row instead.
    assign head[0] = head_first[previous_parity];
    assign head[1] = head_ring1;
    assign head[2] = head_ring0;
    assign head[3] = head_last[previous_parity];

    always_comb begin
        for (int index = 0; index < 5; index++) begin
            slot[index] = window[index];
        end
        for (int index = 0; index < 4; index++) begin
            if (use_head[index]) begin
                slot[index] = head[head_pick[index]];
            end
        end
        for (int index = 0; index < 5; index++) begin
            bin[2 * (4 - index)]     = slot[index][15:0];
            bin[2 * (4 - index) + 1] = slot[index][31:16];
        end
    end

    // add the bins pairwise around the centre word
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pair_valid <= 1'b0;
            pair_addr  <= '0;
            for (int index = 0; index < 4; index++) begin
                pair_sum[index] <= '0;
            end
            even_extra <= '0;
            odd_extra  <= '0;
        end else begin
            pair_valid  <= main_output || wrap_output;
            pair_addr   <= output_addr;
            pair_sum[0] <= {1'b0, bin[4]} + {1'b0, bin[5]};
            pair_sum[1] <= (size >= 3'd2) ? {1'b0, bin[3]} + {1'b0, bin[6]} : 17'd0;
            pair_sum[2] <= (size >= 3'd3) ? {1'b0, bin[2]} + {1'b0, bin[7]} : 17'd0;
            pair_sum[3] <= (size >= 3'd4) ? {1'b0, bin[1]} + {1'b0, bin[8]} : 17'd0;
            case (size)
                3'd1:    even_extra <= bin[3];
                3'd2:    even_extra <= bin[2];
                3'd3:    even_extra <= bin[1];
                default: even_extra <= bin[0];
            endcase
            case (size)
                3'd1:    odd_extra <= bin[6];
                3'd2:    odd_extra <= bin[7];
                3'd3:    odd_extra <= bin[8];
                default: odd_extra <= bin[9];
            endcase
        end
    end

    // Decode the rounding once per cycle. The shift is held for the whole
    // pass and stage 4 starts several cycles after the start.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            round_half  <= '0;
            round_shift <= '0;
        end else begin
            round_half  <= 4'd1 << (shift - 3'd1);
            round_shift <= {shift == 3'd4, shift == 3'd3, shift == 3'd2};
        end
    end

    // stage 4: complete, round and store the two sums
    assign even_sum = 20'(pair_sum[0]) + 20'(pair_sum[1]) + 20'(pair_sum[2]) + 20'(pair_sum[3])
                    + 20'(even_extra) + 20'(round_half);
    assign odd_sum  = 20'(pair_sum[0]) + 20'(pair_sum[1]) + 20'(pair_sum[2]) + 20'(pair_sum[3])
                    + 20'(odd_extra) + 20'(round_half);

    // select the shift of 2, 3 or 4 with the one-hot decode
    assign even_rounded = ({16{round_shift[0]}} & even_sum[17:2])
                        | ({16{round_shift[1]}} & even_sum[18:3])
                        | ({16{round_shift[2]}} & even_sum[19:4]);
    assign odd_rounded  = ({16{round_shift[0]}} & odd_sum[17:2])
                        | ({16{round_shift[1]}} & odd_sum[18:3])
                        | ({16{round_shift[2]}} & odd_sum[19:4]);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_write <= 1'b0;
            sum_addr  <= '0;
            sum_data  <= '0;
        end else begin
            sum_write <= pair_valid;
            sum_addr  <= pair_addr;
            sum_data  <= {odd_rounded, even_rounded};
        end
    end

    // stored sums always fit 16 bits
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (pair_valid) begin
            assert (((even_sum >> shift) < 20'h10000) && ((odd_sum >> shift) < 20'h10000))
            else $error("engine_hpass: horizontal sum exceeds 16 bits");
            assert ((round_half == 4'(4'd1 << (shift - 3'd1))) && (round_shift == {shift == 3'd4, shift == 3'd3, shift == 3'd2}))
            else $error("engine_hpass: rounding decode out of date");
        end
    end

endmodule
