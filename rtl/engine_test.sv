// Threshold multiply and test

module engine_test (
    input  logic        clk,
    input  logic        rst_n,

    input  logic [15:0] scale,
    input  logic [2:0]  shift,

    input  logic        candidate_valid,
    input  logic        candidate_lane,
    input  logic [15:0] candidate_magnitude,
    input  logic [18:0] candidate_outer,
    input  logic [18:0] candidate_guard,
    input  logic [3:0]  candidate_row,
    input  logic [3:0]  candidate_walk,

    output logic        peak_valid,
    output logic [24:0] peak_key,
    output logic [10:0] peak_margin
);

    logic [19:0] difference;

    logic        training_valid;
    logic [18:0] training;
    logic [15:0] training_magnitude;
    logic [8:0]  training_position;

    logic        partial_valid;
    logic [22:0] partial [4];
    logic [15:0] partial_magnitude;
    logic [8:0]  partial_position;

    logic        product_valid;
    logic [26:0] upper_product;
    logic [7:0]  unused_product;
    logic [26:0] product;
    logic [15:0] product_magnitude;
    logic [8:0]  product_position;

    logic [26:0] threshold;
    logic [16:0] excess;
    logic        passed;

    // training sum, one bit wider to show its sign
    assign difference = {1'b0, candidate_outer} - {1'b0, candidate_guard};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            training_valid     <= 1'b0;
            training           <= '0;
            training_magnitude <= '0;
            training_position  <= '0;
        end else begin
            training_valid     <= candidate_valid;
            training           <= difference[18:0];
            training_magnitude <= candidate_magnitude;
            training_position  <= {candidate_walk, candidate_lane, candidate_row};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (candidate_valid) begin
            assert (!difference[19])
            else $error("engine_test: negative training sum %0d - %0d", candidate_outer, candidate_guard);
        end
    end

    // multiply by the four digits of the scale
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            partial_valid     <= 1'b0;
            partial_magnitude <= '0;
            partial_position  <= '0;
            for (int digit = 0; digit < 4; digit++) begin
                partial[digit] <= '0;
            end
        end else begin
            partial_valid     <= training_valid;
            partial_magnitude <= training_magnitude;
            partial_position  <= training_position;
            for (int digit = 0; digit < 4; digit++) begin
                partial[digit] <= 23'(training) * 23'(scale[4 * digit +: 4]);
            end
        end
    end

    // add the digits; only product bits 34:8 reach the threshold
    assign {upper_product, unused_product} = 35'(partial[0]) + {8'd0, partial[1], 4'd0} + {4'd0, partial[2], 8'd0}
                        + {partial[3], 12'd0};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid     <= 1'b0;
            product           <= '0;
            product_magnitude <= '0;
            product_position  <= '0;
        end else begin
            product_valid     <= partial_valid;
            product           <= upper_product;
            product_magnitude <= partial_magnitude;
            product_position  <= partial_position;
        end
    end

    // threshold = product >> (12 - s)
    always_comb begin
        case (shift)
            3'd2:    threshold = 27'(product[26:2]);
            3'd3:    threshold = 27'(product[26:1]);
            default: threshold = product;
        endcase
    end

    assign excess = {1'b0, product_magnitude} - {1'b0, threshold[15:0]};
    assign passed = (threshold[26:16] == 11'd0) && !excess[16] && (excess[15:0] != 16'd0);

    // key = {magnitude, 31 - azimuth, 15 - elevation}
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            peak_valid  <= 1'b0;
            peak_key    <= '0;
            peak_margin <= '0;
        end else begin
            peak_valid  <= product_valid && passed;
            peak_key    <= {product_magnitude, ~product_position[8:4], ~product_position[3:0]};
            peak_margin <= excess[15:5];
        end
    end

endmodule
