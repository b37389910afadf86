// Parabolic refinement with one divider

module engine_refine
    import cfar_engine_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,

    input  logic        load,
    input  logic        load_bank,
    output logic        busy,
    output logic        done,
    output logic        bank,

    input  logic [2:0]  count,
    input  logic [24:0] entry_key [4],

    output logic        read_enable,
    output logic [7:0]  read_addr,
    input  logic [31:0] read_data,

    output logic        release_valid,
    output logic [5:0]  azimuth_offset [4],
    output logic [5:0]  elevation_offset [4]
);

    typedef enum logic [1:0] {
        REFINE_IDLE,
        REFINE_DRAIN,
        REFINE_ENTRY,
        REFINE_FINISH
    } refine_state_t;

    localparam logic [4:0] LAST_CYCLE = 5'd20;

    refine_state_t state;
    logic [3:0]    drain;
    logic [1:0]    index;
    logic [4:0]    cycle;

    logic [15:0]   centre;
    logic [4:0]    azimuth;
    logic [3:0]    elevation;
    logic [4:0]    column;
    logic [3:0]    row;
    logic [1:0]    half_select;
    logic [15:0]   neighbour [4];

    logic [15:0]   left;
    logic [15:0]   right;
    logic [15:0]   operand_centre;
    logic          load_operands;
    logic [16:0]   denominator;
    logic [17:0]   remainder;
    logic          negative;
    logic [4:0]    quotient;
    logic [17:0]   trial;
    logic [5:0]    offset;
    logic          setup;
    logic          iterate;
    logic          store_azimuth;
    logic          store_elevation;
    logic          last_entry;

    assign centre    = entry_key[index][24:9];
    assign azimuth   = ~entry_key[index][8:4];
    assign elevation = ~entry_key[index][3:0];
    assign last_entry = ({1'b0, index} == count - 3'd1);

    // sequence the entries
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= REFINE_IDLE;
            drain <= '0;
            index <= '0;
            cycle <= '0;
            bank  <= 1'b0;
        end else begin
            case (state)
                REFINE_IDLE: begin
                    if (load) begin
                        state <= REFINE_DRAIN;
                        drain <= 4'(VERTICAL_DRAIN - 1);
                        bank  <= load_bank;
                    end
                end
                REFINE_DRAIN: begin
                    drain <= drain - 4'd1;
                    index <= '0;
                    cycle <= '0;
                    if (drain == 4'd0) begin
                        state <= (count == 3'd0) ? REFINE_FINISH : REFINE_ENTRY;
                    end
                end
                REFINE_ENTRY: begin
                    cycle <= cycle + 5'd1;
                    if (cycle == LAST_CYCLE) begin
                        cycle <= '0;
                        index <= index + 2'd1;
                        if (last_entry) begin
                            state <= REFINE_FINISH;
                        end
                    end
                end
                default: begin
                    state <= REFINE_IDLE;
                end
            endcase
        end
    end

    assign busy          = (state != REFINE_IDLE);
    assign done          = (state == REFINE_FINISH);
    assign release_valid = done;

    // read the four neighbours: left, right, below, above
    always_comb begin
        column = azimuth;
        row    = elevation;
        case (cycle[1:0])
            2'd0:    column = azimuth - 5'd1;
            2'd1:    column = azimuth + 5'd1;
            2'd2:    row    = elevation - 4'd1;
            default: row    = elevation + 4'd1;
        endcase
    end

    assign read_enable = (state == REFINE_ENTRY) && (cycle <= 5'd3);
    assign read_addr   = {row, column[4:1]};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            half_select <= '0;
            for (int position = 0; position < 4; position++) begin
                neighbour[position] <= '0;
            end
        end else begin
            half_select <= {half_select[0], column[0]};
            if ((state == REFINE_ENTRY) && (cycle >= 5'd2) && (cycle <= 5'd5)) begin
                neighbour[cycle[1:0] - 2'd2] <= half_select[1] ? read_data[31:16] : read_data[15:0];
            end
        end
    end

    // divide 32 |R - L| by 2C - L - R, five quotient bits
    assign load_operands   = (state == REFINE_ENTRY) && ((cycle == 5'd6) || (cycle == 5'd13));
    assign setup           = (state == REFINE_ENTRY) && ((cycle == 5'd7) || (cycle == 5'd14));
    assign iterate         = (state == REFINE_ENTRY) && (((cycle >= 5'd8) && (cycle <= 5'd12))
                                                      || ((cycle >= 5'd15) && (cycle <= 5'd19)));
    assign store_azimuth   = (state == REFINE_ENTRY) && (cycle == 5'd13);
    assign store_elevation = (state == REFINE_ENTRY) && (cycle == LAST_CYCLE);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            left           <= '0;
            right          <= '0;
            operand_centre <= '0;
        end else if (load_operands) begin
            left           <= (cycle == 5'd6) ? neighbour[0] : neighbour[2];
            right          <= (cycle == 5'd6) ? neighbour[1] : neighbour[3];
            operand_centre <= centre;
        end
    end

    assign trial           = {remainder[16:0], 1'b0} - {1'b0, denominator};
    assign offset          = negative ? 6'(-{1'b0, quotient}) : {1'b0, quotient};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            denominator <= '0;
            remainder   <= '0;
            negative    <= 1'b0;
            quotient    <= '0;
        end else if (setup) begin
            denominator <= {operand_centre, 1'b0} - 17'(left) - 17'(right);
            remainder   <= (right >= left) ? 18'(right - left) : 18'(left - right);
            negative    <= (right < left);
            quotient    <= '0;
        end else if (iterate) begin
            if (!trial[17]) begin
                remainder <= trial;
                quotient  <= {quotient[3:0], 1'b1};
            end else begin
                remainder <= {remainder[16:0], 1'b0};
                quotient  <= {quotient[3:0], 1'b0};
            end
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int position = 0; position < 4; position++) begin
                azimuth_offset[position]   <= '0;
                elevation_offset[position] <= '0;
            end
        end else begin
            if (store_azimuth) begin
                azimuth_offset[index] <= offset;
            end
            if (store_elevation) begin
                elevation_offset[index] <= offset;
            end
        end
    end

    // the centre exceeds both neighbours, so the remainder stays below D
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (iterate) begin
            assert ((denominator != 17'd0) && (remainder < 18'(denominator)))
            else $error("engine_refine: divider out of range");
        end
    end

endmodule
