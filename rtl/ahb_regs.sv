// AHB-Lite register slave

module ahb_regs (
    input  logic        fclk,
    input  logic        frst_n,

    input  logic        ahb_sel,
    input  logic [11:0] ahb_addr,
    input  logic [1:0]  ahb_trans,
    input  logic        ahb_write,
    input  logic [2:0]  ahb_size,
    input  logic [31:0] ahb_wdata,
    input  logic        ahb_ready,
    output logic [31:0] ahb_rdata,
    output logic        ahb_readyout,
    output logic        ahb_resp,

    output logic        ctrl_enable,
    output logic [1:0]  cfar_guard,
    output logic [2:0]  cfar_train,
    output logic [15:0] cfar_scale,
    output logic [15:0] stride,

    input  logic [8:0]  status_queue_level,
    input  logic        status_busy,
    input  logic        status_core_ready,
    input  logic [31:0] status_detections,
    input  logic [31:0] status_targets
);

    localparam logic [9:0]  OFFSET_CTRL       = 10'h000;
    localparam logic [9:0]  OFFSET_CFAR       = 10'h001;
    localparam logic [9:0]  OFFSET_STRIDE     = 10'h002;
    localparam logic [9:0]  OFFSET_STATUS     = 10'h003;
    localparam logic [9:0]  OFFSET_DETECTIONS = 10'h004;
    localparam logic [9:0]  OFFSET_TARGETS    = 10'h005;
    localparam logic [9:0]  OFFSET_ID         = 10'h006;
    localparam logic [31:0] BLOCK_ID          = 32'h4143_0101;

    logic        address_phase;
    logic [3:0]  address_lanes;
    logic        data_write;
    logic [9:0]  data_word;
    logic [3:0]  data_lanes;
    logic        param_error;

    logic        ctrl_merged_enable;
    logic [1:0]  cfar_merged_guard;
    logic [2:0]  cfar_merged_train;
    logic [15:0] cfar_merged_scale;
    logic [15:0] stride_merged;
    logic        cfar_legal;
    // kept per byte, so that the check of the written bytes, which arrive
    // late in the cycle, stays apart from that of the held bytes
    (* keep *) logic wdata_zero_low;
    (* keep *) logic wdata_zero_high;
    (* keep *) logic stride_zero_low;
    (* keep *) logic stride_zero_high;
    logic        stride_merged_zero;

    logic        ctrl_enable_next;
    logic [1:0]  cfar_guard_next;
    logic [2:0]  cfar_train_next;
    logic [15:0] cfar_scale_next;
    logic [15:0] stride_next;
    logic        param_error_next;
    logic [31:0] read_value;

    // Always OKAY. The data phase of a STRIDE write has one wait state, so
    // no address phase meets it and no read waits on its zero check.
    assign ahb_readyout = !(data_write && data_word == OFFSET_STRIDE);
    assign ahb_resp     = 1'b0;

    // decode address phase, NONSEQ and SEQ alike
    assign address_phase = ahb_sel && ahb_trans[1] && ahb_ready;

    logic unused_trans;
    assign unused_trans = ahb_trans[0];

    always_comb begin
        case (ahb_size)
            3'd0:    address_lanes = 4'b0001 << ahb_addr[1:0];
            3'd1:    address_lanes = ahb_addr[1] ? 4'b1100 : 4'b0011;
            default: address_lanes = 4'b1111;
        endcase
    end

    // hold write control for the data phase
    always_ff @(posedge fclk or negedge frst_n) begin
        if (!frst_n) begin
            data_write <= 1'b0;
            data_word  <= '0;
            data_lanes <= '0;
        end else begin
            data_write <= address_phase && ahb_write;
            data_word  <= ahb_addr[11:2];
            data_lanes <= address_lanes;
        end
    end

    // merge write data by byte lane
    assign ctrl_merged_enable = data_lanes[0] ? ahb_wdata[0] : ctrl_enable;
    assign cfar_merged_guard  = data_lanes[0] ? ahb_wdata[1:0] : cfar_guard;
    assign cfar_merged_train  = data_lanes[0] ? ahb_wdata[6:4] : cfar_train;
    assign cfar_merged_scale  = {data_lanes[3] ? ahb_wdata[31:24] : cfar_scale[15:8],
                                 data_lanes[2] ? ahb_wdata[23:16] : cfar_scale[7:0]};
    assign stride_merged      = {data_lanes[1] ? ahb_wdata[15:8] : stride[15:8],
                                 data_lanes[0] ? ahb_wdata[7:0] : stride[7:0]};

    // check whether the merged stride is 0, byte by byte
    assign wdata_zero_low     = ahb_wdata[7:0] == 8'd0;
    assign wdata_zero_high    = ahb_wdata[15:8] == 8'd0;
    assign stride_zero_low    = stride[7:0] == 8'd0;
    assign stride_zero_high   = stride[15:8] == 8'd0;
    assign stride_merged_zero = (data_lanes[0] ? wdata_zero_low : stride_zero_low)
                             && (data_lanes[1] ? wdata_zero_high : stride_zero_high);

    // check CFAR window limits
    assign cfar_legal = (cfar_merged_guard <= 2'd2)
                     && (cfar_merged_train != 3'd0)
                     && (cfar_merged_train <= 3'd4)
                     && ({1'b0, cfar_merged_guard} + cfar_merged_train <= 3'd4);

    // form next register values
    always_comb begin
        ctrl_enable_next = ctrl_enable;
        cfar_guard_next  = cfar_guard;
        cfar_train_next  = cfar_train;
        cfar_scale_next  = cfar_scale;
        stride_next      = stride;
        param_error_next = param_error;
        if (data_write) begin
            case (data_word)
                OFFSET_CTRL: begin
                    ctrl_enable_next = ctrl_merged_enable;
                end
                OFFSET_CFAR: begin
                    if (cfar_legal) begin
                        cfar_guard_next = cfar_merged_guard;
                        cfar_train_next = cfar_merged_train;
                        cfar_scale_next = cfar_merged_scale;
                    end else begin
                        param_error_next = 1'b1;
                    end
                end
                OFFSET_STRIDE: begin
                    if (!stride_merged_zero) begin
                        stride_next = stride_merged;
                    end else begin
                        param_error_next = 1'b1;
                    end
                end
                OFFSET_STATUS: begin
                    if (data_lanes[2] && ahb_wdata[16]) begin
                        param_error_next = 1'b0;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    always_ff @(posedge fclk or negedge frst_n) begin
        if (!frst_n) begin
            ctrl_enable <= 1'b1;
            cfar_guard  <= 2'd1;
            cfar_train  <= 3'd2;
            cfar_scale  <= 16'h1000;
            stride      <= 16'd1;
            param_error <= 1'b0;
        end else begin
            ctrl_enable <= ctrl_enable_next;
            cfar_guard  <= cfar_guard_next;
            cfar_train  <= cfar_train_next;
            cfar_scale  <= cfar_scale_next;
            stride      <= stride_next;
            param_error <= param_error_next;
        end
    end

    // Read from the next register values, so that a read whose address phase
    // meets the data phase of a write returns the written value.
    always_comb begin
        case (ahb_addr[11:2])
            OFFSET_CTRL:       read_value = {31'd0, ctrl_enable_next};
            OFFSET_CFAR:       read_value = {cfar_scale_next, 9'd0, cfar_train_next, 2'd0, cfar_guard_next};
            OFFSET_STRIDE:     read_value = {16'd0, stride_next};
            OFFSET_STATUS:     read_value = {14'd0, status_core_ready, param_error_next, 6'd0, status_busy, status_queue_level};
            OFFSET_DETECTIONS: read_value = status_detections;
            OFFSET_TARGETS:    read_value = status_targets;
            OFFSET_ID:         read_value = BLOCK_ID;
            default:           read_value = 32'd0;
        endcase
    end

    always_ff @(posedge fclk or negedge frst_n) begin
        if (!frst_n) begin
            ahb_rdata <= '0;
        end else if (address_phase && !ahb_write) begin
            ahb_rdata <= read_value;
        end else begin
            ahb_rdata <= '0;
        end
    end

endmodule
