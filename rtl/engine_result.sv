// Result record output

module engine_result (
    input  logic        clk,
    input  logic        rst_n,

    input  logic        start,
    output logic        busy,
    input  logic [6:0]  tag,
    input  logic [8:0]  range_index,
    input  logic [6:0]  doppler_index,
    input  logic [2:0]  count,
    input  logic [24:0] entry_key [4],
    input  logic [10:0] entry_margin [4],
    input  logic [5:0]  azimuth_offset [4],
    input  logic [5:0]  elevation_offset [4],

    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic [6:0]  res_tag,
    output logic [2:0]  res_count,
    output logic        res_last
);

    logic [1:0]  index;
    logic [1:0]  next_index;
    logic [63:0] records [4];
    logic [63:0] first_record;
    logic [63:0] next_record;
    logic        transfer;

    // format the records of the list
    for (genvar position = 0; position < 4; position++) begin : g_record
        assign records[position] = {range_index,
                                    doppler_index,
                                    ~entry_key[position][8:4],
                                    azimuth_offset[position],
                                    ~entry_key[position][3:0],
                                    elevation_offset[position],
                                    entry_key[position][24:9],
                                    entry_margin[position]};
    end

    assign next_index   = index + 2'd1;
    assign first_record = (count == 3'd0) ? 64'd0 : records[0];
    assign next_record  = records[next_index];
    assign transfer     = res_valid && res_ready;

    // send max(count, 1) transfers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy      <= 1'b0;
            index     <= '0;
            res_valid <= 1'b0;
            res_data  <= '0;
            res_tag   <= '0;
            res_count <= '0;
            res_last  <= 1'b0;
        end else if (start) begin
            busy      <= 1'b1;
            index     <= '0;
            res_valid <= 1'b1;
            res_data  <= first_record;
            res_tag   <= tag;
            res_count <= count;
            res_last  <= (count <= 3'd1);
        end else if (transfer) begin
            if (res_last) begin
                busy      <= 1'b0;
                res_valid <= 1'b0;
            end else begin
                index    <= next_index;
                res_data <= next_record;
                res_last <= ({1'b0, next_index} == res_count - 3'd1);
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else if (start) begin
            assert (!busy && (count <= 3'd4))
            else $error("engine_result: start while a burst is pending");
        end
    end

endmodule
