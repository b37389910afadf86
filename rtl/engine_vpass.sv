// Vertical walk and local-maximum test

module engine_vpass
    import cfar_engine_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,

    input  logic        start,
    input  logic [2:0]  size,
    input  logic [1:0]  guard,
    input  logic [2:0]  shift,
    output logic        done,

    output logic        read_enable,
    output logic [7:0]  read_addr,
    input  logic [31:0] read_data,

    output logic        sum_read,
    output logic [7:0]  sum_addr,
    input  logic [31:0] sum_data,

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

    output logic        candidate_valid,
    output logic        candidate_lane,
    output logic [15:0] candidate_magnitude,
    output logic [18:0] candidate_outer,
    output logic [18:0] candidate_guard,
    output logic [3:0]  candidate_row,
    output logic [3:0]  candidate_walk
);

    localparam int LANES = TEST_BINS;

    // walk counters
    logic        active;
    logic        phase;
    logic [3:0]  walk;
    logic [4:0]  step;
    logic [2:0]  reach;
    logic [4:0]  fill_steps;
    logic [4:0]  last_step;
    logic [4:0]  first_push;
    logic        issue;
    logic        test_step;
    logic        step_end;
    logic [3:0]  raw_row;
    logic [3:0]  sum_row;
    logic [3:0]  test_row;
    step_t       issued;
    step_t       stage [1:4];

    // row pipeline
    logic [31:0] left_word;
    logic [31:0] centre_word;
    logic [15:0] raw_bin [6];
    logic        shift_clk;
    logic [31:0] stored [9];
    logic [31:0] leaving;
    logic        leaving_valid;
    logic [3:0]  push_count;
    logic [3:0]  push_before;
    logic        push_now;
    logic [1:0][18:0] outer;
    logic        row_near;
    logic        row_far;
    logic [3:0]  row_half;
    logic [2:0]  row_shift;
    logic        column_near;
    logic        column_far;
    logic [15:0] guard_row_sum [2];
    logic        line_clk;
    logic [1:0][15:0] guard_line [5];
    logic [3:0][15:0] raw_line [4];

    // lane evaluation
    logic              second_lane;
    logic [3:0]        held_row;
    logic [3:0]        held_walk;
    logic              evaluate;
    logic [3:0]        evaluate_row;
    logic [3:0]        evaluate_walk;
    logic [LANES-1:0]  lane_id;
    logic [LANES-1:0]  local_maximum;
    logic [15:0]       lane_magnitude [LANES];
    logic [18:0]       lane_guard [LANES];
    logic [18:0]       lane_outer [LANES];

    assign reach      = (size < 3'd2) ? 3'd2 : size;
    assign fill_steps = {1'b0, reach, 1'b0};
    assign last_step  = fill_steps + 5'd15;
    assign first_push = fill_steps - {1'b0, size, 1'b0};

    // Step i of a walk reads stored sums of row i - 2L + K and the raw row
    // i - 2L + 2, and tests row i - 2L. Raw rows -2 to 17 feed the guard and
    // neighbour lines, stored rows -K to 15 + K the outer sums.
    assign issue     = active && !phase;
    assign test_step = (step >= fill_steps);
    assign raw_row   = 4'(step - fill_steps + 5'd2);
    assign sum_row   = 4'(step - fill_steps + {2'b00, size});
    assign test_row  = 4'(step - fill_steps);
    assign step_end  = active && (phase || !((TEST_BINS == 1) && test_step));

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            active <= 1'b0;
            phase  <= 1'b0;
            walk   <= '0;
            step   <= '0;
        end else if (start) begin
            active <= 1'b1;
            phase  <= 1'b0;
            walk   <= '0;
            step   <= '0;
        end else if (active) begin
            phase <= !step_end;
            if (step_end) begin
                if (step == last_step) begin
                    step <= '0;
                    walk <= walk + 4'd1;
                    if (walk == 4'd15) begin
                        active <= 1'b0;
                    end
                end else begin
                    step <= step + 5'd1;
                end
            end
        end
    end

    assign done = step_end && (step == last_step) && (walk == 4'd15);

    // issue the reads of one step
    assign read_enable = issue;
    assign read_addr   = {raw_row, walk + 4'd1};
    assign sum_read    = issue && (step >= first_push);
    assign sum_addr    = {sum_row, walk};

    always_comb begin
        issued.valid      = issue;
        issued.first      = (step == 5'd0);
        issued.push       = (step >= first_push);
        issued.test       = test_step;
        issued.ring_write = test_step && (walk != 4'd15);
        issued.raw_row    = raw_row;
        issued.row        = test_row;
        issued.walk       = walk;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 1; index <= 4; index++) begin
                stage[index] <= '0;
            end
        end else begin
            stage[1] <= issued;
            for (int index = 2; index <= 4; index++) begin
                stage[index] <= stage[index - 1];
            end
        end
    end

    // stage 2: take the raw words and refill the window ring of pair p - 1
    // with pair p + 1 at the last use of each row
    assign ring_read_enable  = stage[2].valid;
    assign ring_read_row     = stage[2].raw_row;
    assign ring_read_next    = stage[1].valid;
    assign ring_read_row_next = stage[1].raw_row;
    assign ring_write_enable = stage[2].valid && stage[2].ring_write;
    assign ring_write_ring   = !stage[2].walk[0];
    assign ring_write_row    = stage[2].raw_row;
    assign ring_write_data   = read_data;
    assign left_word         = stage[2].walk[0] ? ring0_data : ring1_data;
    assign centre_word       = stage[2].walk[0] ? ring1_data : ring0_data;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 6; index++) begin
                raw_bin[index] <= '0;
            end
        end else begin
            raw_bin[0] <= left_word[15:0];
            raw_bin[1] <= left_word[31:16];
            raw_bin[2] <= centre_word[15:0];
            raw_bin[3] <= centre_word[31:16];
            raw_bin[4] <= read_data[15:0];
            raw_bin[5] <= read_data[31:16];
        end
    end

    // stage 2: push stored sums into the 2K+1 shift register
    assign push_now    = stage[2].valid && stage[2].push;
    assign push_before = stage[2].first ? 4'd0 : push_count;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            push_count <= '0;
        end else if (stage[2].valid) begin
            if (push_now && (push_before != 4'd15)) begin
                push_count <= push_before + 4'd1;
            end else begin
                push_count <= push_before;
            end
        end
    end

    clock_gate u_shift_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (push_now),
        .test_enable (scan_en),
        .gated_clk   (shift_clk)
    );

    always_ff @(posedge shift_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 9; index++) begin
                stored[index] <= '0;
            end
            leaving       <= '0;
            leaving_valid <= 1'b0;
        end else begin
            stored[0] <= sum_data;
            for (int index = 1; index < 9; index++) begin
                stored[index] <= stored[index - 1];
            end
            leaving       <= stored[{size, 1'b0}];
            leaving_valid <= (push_before > {size, 1'b0});
        end
    end

    // stage 3: running outer sum per column
    for (genvar lane = 0; lane < 2; lane++) begin : g_outer
        logic [18:0] base;
        logic [18:0] entering;
        logic [18:0] exiting;

        assign base     = stage[3].first ? 19'd0 : outer[lane];
        assign entering = stage[3].push ? 19'(stored[0][16 * lane +: 16]) : 19'd0;
        assign exiting  = (stage[3].push && leaving_valid) ? 19'(leaving[16 * lane +: 16]) : 19'd0;

        always_ff @(posedge clk or negedge rst_n) begin
            if (!rst_n) begin
                outer[lane] <= '0;
            end else if (stage[3].valid) begin
                outer[lane] <= base + entering - exiting;
            end
        end
    end

    // Decode the guard size and the rounding once per cycle. Both inputs are
    // held for the whole pass, and stage 3 is reached three cycles after the
    // start at the earliest, so the decodes are valid before their first use.
    // The row and column copies are equal, and keep holds them apart to split
    // the fanout.
    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            row_near  <= 1'b0;
            row_far   <= 1'b0;
            row_half  <= '0;
            row_shift <= '0;
        end else begin
            row_near  <= (guard >= 2'd1);
            row_far   <= (guard == 2'd2);
            row_half  <= 4'd1 << (shift - 3'd1);
            row_shift <= {shift == 3'd4, shift == 3'd3, shift == 3'd2};
        end
    end

    (* keep *)
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column_near <= 1'b0;
            column_far  <= 1'b0;
        end else begin
            column_near <= (guard >= 2'd1);
            column_far  <= (guard == 2'd2);
        end
    end

    // stage 3: rounded guard row sums
    for (genvar lane = 0; lane < 2; lane++) begin : g_guard_row
        logic [18:0] near_left;
        logic [18:0] near_right;
        logic [18:0] far_left;
        logic [18:0] far_right;
        logic [18:0] total;
        logic        unused_round;

        assign near_left  = row_near ? 19'(raw_bin[lane + 1]) : 19'd0;
        assign near_right = row_near ? 19'(raw_bin[lane + 3]) : 19'd0;
        assign far_left   = row_far ? 19'(raw_bin[lane]) : 19'd0;
        assign far_right  = row_far ? 19'(raw_bin[lane + 4]) : 19'd0;
        assign total      = 19'(raw_bin[lane + 2]) + near_left + near_right + far_left + far_right + 19'(row_half);

        // select the shift of 2, 3 or 4 with the one-hot decode
        assign guard_row_sum[lane] = ({16{row_shift[0]}} & total[17:2])
                                   | ({16{row_shift[1]}} & total[18:3])
                                   | ({16{row_shift[2]}} & {1'b0, total[18:4]});
        assign unused_round        = ^total[1:0];
    end

    clock_gate u_line_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (stage[3].valid),
        .test_enable (scan_en),
        .gated_clk   (line_clk)
    );

    always_ff @(posedge line_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int index = 0; index < 5; index++) begin
                guard_line[index] <= '0;
            end
            for (int index = 0; index < 4; index++) begin
                raw_line[index] <= '0;
            end
        end else begin
            guard_line[0] <= {guard_row_sum[1], guard_row_sum[0]};
            for (int index = 1; index < 5; index++) begin
                guard_line[index] <= guard_line[index - 1];
            end
            raw_line[0] <= {raw_bin[4], raw_bin[3], raw_bin[2], raw_bin[1]};
            for (int index = 1; index < 4; index++) begin
                raw_line[index] <= raw_line[index - 1];
            end
        end
    end

    // stage 4: guard lines hold rows e+2 to e-2, raw lines rows e+2 to e-1
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            second_lane <= 1'b0;
            held_row    <= '0;
            held_walk   <= '0;
        end else begin
            second_lane <= (TEST_BINS == 1) && stage[4].valid && stage[4].test;
            held_row    <= stage[4].row;
            held_walk   <= stage[4].walk;
        end
    end

    // At one bin per cycle the lanes of a word are tested in turn. The lines
    // hold still for the second cycle, because test steps issue every other cycle.
    assign evaluate      = (stage[4].valid && stage[4].test) || second_lane;
    assign evaluate_row  = second_lane ? held_row : stage[4].row;
    assign evaluate_walk = second_lane ? held_walk : stage[4].walk;

    for (genvar index = 0; index < LANES; index++) begin : g_lane
        logic [1:0]  column;
        logic [15:0] centre;
        logic [15:0] neighbour [8];
        logic [18:0] near_above;
        logic [18:0] near_below;
        logic [18:0] far_above;
        logic [18:0] far_below;

        if (TEST_BINS == 1) begin : g_shared
            assign lane_id[index] = second_lane;
        end else begin : g_parallel
            assign lane_id[index] = index[0];
        end

        assign column       = {1'b0, lane_id[index]};
        assign centre       = raw_line[2][column + 2'd1];
        assign neighbour[0] = raw_line[1][column];
        assign neighbour[1] = raw_line[1][column + 2'd1];
        assign neighbour[2] = raw_line[1][column + 2'd2];
        assign neighbour[3] = raw_line[2][column];
        assign neighbour[4] = raw_line[2][column + 2'd2];
        assign neighbour[5] = raw_line[3][column];
        assign neighbour[6] = raw_line[3][column + 2'd1];
        assign neighbour[7] = raw_line[3][column + 2'd2];

        always_comb begin
            local_maximum[index] = 1'b1;
            for (int position = 0; position < 8; position++) begin
                if (centre <= neighbour[position]) begin
                    local_maximum[index] = 1'b0;
                end
            end
        end

        assign near_above = column_near ? 19'(guard_line[1][lane_id[index]]) : 19'd0;
        assign near_below = column_near ? 19'(guard_line[3][lane_id[index]]) : 19'd0;
        assign far_above  = column_far ? 19'(guard_line[0][lane_id[index]]) : 19'd0;
        assign far_below  = column_far ? 19'(guard_line[4][lane_id[index]]) : 19'd0;

        assign lane_magnitude[index] = centre;
        assign lane_guard[index]     = 19'(guard_line[2][lane_id[index]]) + near_above + near_below + far_above + far_below;
        assign lane_outer[index]     = outer[lane_id[index]];
    end

    // pass on the lane that is a local maximum, at most one per step
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            candidate_valid     <= 1'b0;
            candidate_lane      <= 1'b0;
            candidate_magnitude <= '0;
            candidate_outer     <= '0;
            candidate_guard     <= '0;
            candidate_row       <= '0;
            candidate_walk      <= '0;
        end else begin
            candidate_valid <= evaluate && (|local_maximum);
            candidate_row   <= evaluate_row;
            candidate_walk  <= evaluate_walk;
            if (local_maximum[LANES - 1] && (LANES == 2)) begin
                candidate_lane      <= 1'b1;
                candidate_magnitude <= lane_magnitude[LANES - 1];
                candidate_outer     <= lane_outer[LANES - 1];
                candidate_guard     <= lane_guard[LANES - 1];
            end else begin
                candidate_lane      <= lane_id[0];
                candidate_magnitude <= lane_magnitude[0];
                candidate_outer     <= lane_outer[0];
                candidate_guard     <= lane_guard[0];
            end
        end
    end

    // two neighbouring bins are never both local maxima
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (evaluate) begin
            assert ($countones(local_maximum) <= 1)
            else $error("engine_vpass: both lanes of a word are local maxima");
        end
    end

    // the decodes match the parameters wherever they are used
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (stage[3].valid || stage[4].valid) begin
            assert ((row_near == (guard >= 2'd1)) && (row_far == (guard == 2'd2))
                    && (row_half == 4'(4'd1 << (shift - 3'd1))) && (row_shift == {shift == 3'd4, shift == 3'd3, shift == 3'd2})
                    && (column_near == row_near) && (column_far == row_far))
            else $error("engine_vpass: guard decode out of date");
        end
    end

endmodule
