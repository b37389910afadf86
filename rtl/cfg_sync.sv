// Register and status handshake between clocks

module cfg_sync (
    input  logic        fclk,
    input  logic        frst_n,
    input  logic        clk,
    input  logic        rst_n,
    input  logic        test_enable,

    // fabric registers
    input  logic        fabric_enable,
    input  logic [1:0]  fabric_guard,
    input  logic [2:0]  fabric_train,
    input  logic [15:0] fabric_scale,
    input  logic [15:0] fabric_stride,

    // core copies
    output logic        core_enable,
    output logic [1:0]  core_guard,
    output logic [2:0]  core_train,
    output logic [15:0] core_scale,
    output logic [15:0] core_stride,

    // core status
    input  logic [8:0]  queue_level,
    input  logic        busy,
    input  logic [31:0] detections,
    input  logic [31:0] targets,

    // fabric copies
    output logic [8:0]  status_queue_level,
    output logic        status_busy,
    output logic        status_core_ready,
    output logic [31:0] status_detections,
    output logic [31:0] status_targets
);

    localparam int CONFIG_WIDTH = 38;
    localparam int STATUS_WIDTH = 75;

    logic [1:0]              fabric_settle;
    logic                    config_request;
    logic                    config_acknowledge_seen;
    logic                    config_start;
    logic                    config_hold_clk;
    logic [CONFIG_WIDTH-1:0] config_hold;

    logic                    config_request_seen;
    logic                    config_acknowledge;
    logic                    config_take;
    logic                    config_copy_clk;
    logic [CONFIG_WIDTH-1:0] config_copy;

    logic [1:0]              core_settle;
    logic                    status_request;
    logic                    status_acknowledge_seen;
    logic                    status_start;
    logic                    status_hold_clk;
    logic [STATUS_WIDTH-1:0] status_hold;

    logic                    status_request_seen;
    logic                    status_acknowledge;
    logic                    status_take;
    logic                    core_ready;
    logic                    core_running;
    logic                    core_alive_seen;
    logic [STATUS_WIDTH-1:0] status_copy;

    // Fabric side: send the registers

    // The acknowledge synchroniser reads 0 for two edges after frst_n, so a
    // new snapshot waits until it shows the core's real acknowledge.
    always_ff @(posedge fclk or negedge frst_n) begin
        if (!frst_n) begin
            fabric_settle <= '0;
        end else begin
            fabric_settle <= {fabric_settle[0], 1'b1};
        end
    end

    sync_bit u_config_acknowledge_sync (
        .clk   (fclk),
        .rst_n (frst_n),
        .d     (config_acknowledge),
        .q     (config_acknowledge_seen)
    );

    // A snapshot is taken only while the core is seen out of reset, and a
    // request is withdrawn as soon as the core is seen in reset, so the
    // core never takes a snapshot sampled before it left reset.
    assign config_start = fabric_settle[1] && core_alive_seen && !config_request && !config_acknowledge_seen;

    always_ff @(posedge fclk or negedge frst_n) begin
        if (!frst_n) begin
            config_request <= 1'b0;
        end else if (!core_alive_seen) begin
            config_request <= 1'b0;
        end else if (config_start) begin
            config_request <= 1'b1;
        end else if (config_acknowledge_seen) begin
            config_request <= 1'b0;
        end
    end

    // Keep the held snapshot through frst_n, so that a snapshot already
    // crossing is taken whole or dropped, never torn.
    clock_gate u_config_hold_gate (
        .clk         (fclk),
        .rst_n       (1'b1),
        .enable      (config_start),
        .test_enable (test_enable),
        .gated_clk   (config_hold_clk)
    );

    always_ff @(posedge config_hold_clk) begin
        config_hold <= {fabric_enable, fabric_guard, fabric_train, fabric_scale, fabric_stride};
    end

    // Core side: take the registers

    sync_bit u_config_request_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (config_request),
        .q     (config_request_seen)
    );

    assign config_take = config_request_seen && !config_acknowledge;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            config_acknowledge <= 1'b0;
            core_ready         <= 1'b0;
        end else if (config_take) begin
            config_acknowledge <= 1'b1;
            core_ready         <= 1'b1;
        end else if (!config_request_seen) begin
            config_acknowledge <= 1'b0;
        end
    end

    clock_gate u_config_copy_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (config_take),
        .test_enable (test_enable),
        .gated_clk   (config_copy_clk)
    );

    // Start disabled, so that no descriptor is taken before the first
    // snapshot after a core reset has brought the fabric's values.
    always_ff @(posedge config_copy_clk or negedge rst_n) begin
        if (!rst_n) begin
            config_copy <= {1'b0, 2'd1, 3'd2, 16'h1000, 16'd1};
        end else begin
            config_copy <= config_hold;
        end
    end

    assign {core_enable, core_guard, core_train, core_scale, core_stride} = config_copy;

    // Core side: send the status

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_settle <= '0;
        end else begin
            core_settle <= {core_settle[0], 1'b1};
        end
    end

    sync_bit u_status_acknowledge_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (status_acknowledge),
        .q     (status_acknowledge_seen)
    );

    assign status_start = core_settle[1] && !status_request && !status_acknowledge_seen;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            status_request <= 1'b0;
        end else if (status_start) begin
            status_request <= 1'b1;
        end else if (status_acknowledge_seen) begin
            status_request <= 1'b0;
        end
    end

    clock_gate u_status_hold_gate (
        .clk         (clk),
        .rst_n       (1'b1),
        .enable      (status_start),
        .test_enable (test_enable),
        .gated_clk   (status_hold_clk)
    );

    always_ff @(posedge status_hold_clk) begin
        status_hold <= {queue_level, busy, core_ready, detections, targets};
    end

    // Fabric side: take the status

    // The fabric side of the status crossing belongs to the core: the core
    // reset clears it and frst_n leaves it alone, so the status goes on
    // crossing through a fabric reset and shows the core's status from the
    // first fclk cycle after frst_n rises. The request synchroniser needs no
    // reset, because its output is read only while the core is seen
    // running, and the core holds the request low for its first cycles.
    sync_bit u_status_request_sync (
        .clk   (fclk),
        .rst_n (1'b1),
        .d     (status_request),
        .q     (status_request_seen)
    );

    // The core reset clears core_alive_seen at once and the fabric copy at
    // the next fclk edge, so that core_ready and the counters never show
    // values from before the reset. The two registers release the core
    // reset into fclk: core_running is still 0 when they leave reset, and
    // core_alive_seen rises two fclk edges after it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_running <= 1'b0;
        end else begin
            core_running <= 1'b1;
        end
    end

    sync_bit u_core_alive_sync (
        .clk   (fclk),
        .rst_n (rst_n),
        .d     (core_running),
        .q     (core_alive_seen)
    );

    assign status_take = status_request_seen && !status_acknowledge;

    always_ff @(posedge fclk) begin
        if (!core_alive_seen) begin
            status_acknowledge <= 1'b0;
        end else if (status_take) begin
            status_acknowledge <= 1'b1;
        end else if (!status_request_seen) begin
            status_acknowledge <= 1'b0;
        end
    end

    always_ff @(posedge fclk) begin
        if (!core_alive_seen) begin
            status_copy <= '0;
        end else if (status_take) begin
            status_copy <= status_hold;
        end
    end

    assign {status_queue_level, status_busy, status_core_ready, status_detections, status_targets} = status_copy;

endmodule
