// Reset checks of cfg_sync
`timescale 1ns/1ps

// Snapshot registers watched by the capture-window model
`ifndef CONFIG_SNAPSHOT
`define CONFIG_SNAPSHOT dut.config_hold
`endif
`ifndef STATUS_SNAPSHOT
`define STATUS_SNAPSHOT dut.status_hold
`endif

// Core-side flag that the registers have crossed, and the pending request
`ifndef CORE_READY
`define CORE_READY dut.core_ready
`endif
`ifndef CONFIG_REQUEST
`define CONFIG_REQUEST dut.config_request
`endif

module cfg_sync_reset_tb;

    localparam real CORE_PERIOD = 7.142;
    localparam real CLOCK_TO_Q = 0.2;
    localparam real SAMPLE_DELAY = 0.4;
    localparam int WRITE_LIMIT = 12;
    localparam int CROSS_TIMEOUT = 40;
    localparam int SETTLE_CYCLES = 4;
    localparam int POSITIONS = 4;

    // Reset offsets cover the 12 fclk cycles in which a write reaches the
    // core and one more snapshot (6 fclk and 6 clk cycles) until the
    // handshake is idle, 21 fclk or 42 clk cycles
    localparam int CONFIG_OFFSETS = 21;
    localparam int STATUS_OFFSETS = 42;

    // Trials per round of the core reset with register writes, and of the
    // long fabric reset
    localparam int HELD_LEADS = 4;
    localparam int HELD_WRITES = 16;
    localparam int HELD_FABRIC = 8;
    localparam int LONG_TRIALS = 4;

    // Value changes kept for the first copy and status age checks
    localparam int HISTORY = 64;

    typedef struct packed {
        logic        enable;
        logic [1:0]  guard;
        logic [2:0]  train;
        logic [15:0] scale;
        logic [15:0] stride;
    } config_t;

    typedef struct packed {
        logic [8:0]  queue_level;
        logic        busy;
        logic        core_ready;
        logic [31:0] detections;
        logic [31:0] targets;
    } status_t;

    // Register reset values, and the core copy after a core reset
    localparam logic [15:0] RESET_SCALE = 16'h1000;
    localparam logic [15:0] RESET_STRIDE = 16'd1;
    localparam config_t FABRIC_RESET = {1'b1, 2'd1, 3'd2, RESET_SCALE, RESET_STRIDE};
    localparam config_t CORE_RESET = {1'b0, 2'd1, 3'd2, RESET_SCALE, RESET_STRIDE};
    localparam status_t STATUS_ZERO = '0;

    logic clk = 1'b0;
    logic fclk = 1'b0;
    logic rst_n = 1'b1;
    logic frst_n = 1'b1;
    real  fabric_stretch = 0.0;

    // Interface values, which plusargs can change to probe the margins
    real fabric_period = 14.285;
    int  core_reset_cycles = 4;
    int  fabric_reset_cycles = 2;
    real status_limit = 0.0;
    int  rounds = 12;
    integer random_state = 1;
    int errors = 0;
    int failed_trials = 0;
    int trial_errors = 0;
    int quiet_errors = 0;
    string trial_name = "power-on";
    bit checking = 1'b0;

    // Clocks
    always #(CORE_PERIOD / 2) clk = ~clk;

    // Stretch one fclk high phase on request to move the clocks' phase
    initial begin
        #3.3;
        forever begin
            fclk = 1'b1;
            #(fabric_period / 2 + fabric_stretch);
            fabric_stretch = 0.0;
            fclk = 1'b0;
            #(fabric_period / 2);
        end
    end

    // Fabric registers, written on an fclk edge and cleared by frst_n
    config_t fabric_value;
    config_t fabric_next;
    bit      fabric_write = 1'b0;

    always @(posedge fclk or negedge frst_n) begin
        if (!frst_n) begin
            fabric_value <= FABRIC_RESET;
            fabric_write <= 1'b0;
        end else if (fabric_write) begin
            fabric_value <= fabric_next;
            fabric_write <= 1'b0;
        end
    end

    // Core status sources, cleared by rst_n like the counters they stand for
    status_t core_value;
    status_t core_next;
    bit      core_write = 1'b0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_value <= STATUS_ZERO;
            core_write <= 1'b0;
        end else if (core_write) begin
            core_value <= core_next;
            core_write <= 1'b0;
        end
    end

    logic        core_enable;
    logic [1:0]  core_guard;
    logic [2:0]  core_train;
    logic [15:0] core_scale;
    logic [15:0] core_stride;
    logic [8:0]  status_queue_level;
    logic        status_busy;
    logic        status_core_ready;
    logic [31:0] status_detections;
    logic [31:0] status_targets;

    cfg_sync dut (
        .fclk               (fclk),
        .frst_n             (frst_n),
        .clk                (clk),
        .rst_n              (rst_n),
        .test_enable        (1'b0),
        .fabric_enable      (fabric_value.enable),
        .fabric_guard       (fabric_value.guard),
        .fabric_train       (fabric_value.train),
        .fabric_scale       (fabric_value.scale),
        .fabric_stride      (fabric_value.stride),
        .core_enable        (core_enable),
        .core_guard         (core_guard),
        .core_train         (core_train),
        .core_scale         (core_scale),
        .core_stride        (core_stride),
        .queue_level        (core_value.queue_level),
        .busy               (core_value.busy),
        .detections         (core_value.detections),
        .targets            (core_value.targets),
        .status_queue_level (status_queue_level),
        .status_busy        (status_busy),
        .status_core_ready  (status_core_ready),
        .status_detections  (status_detections),
        .status_targets     (status_targets)
    );

    config_t core_copy;
    status_t fabric_status;
    assign core_copy = {core_enable, core_guard, core_train, core_scale, core_stride};
    assign fabric_status = {status_queue_level, status_busy, status_core_ready, status_detections, status_targets};

    // Value histories
    // The fabric registers change on an fclk edge or at frst_n. The status
    // that the core sends is its sources with its own core_ready, which
    // change on a clk edge or at rst_n, so each is recorded with its edge.

    config_t fabric_history_value [HISTORY];
    realtime fabric_history_time [HISTORY];
    int      fabric_history_count = 0;
    status_t core_history_value [HISTORY];
    realtime core_history_time [HISTORY];
    int      core_history_count = 0;
    realtime core_release_time = 0.0;

    always @(fabric_value) begin
        fabric_history_value[fabric_history_count % HISTORY] = fabric_value;
        fabric_history_time[fabric_history_count % HISTORY] = $realtime;
        fabric_history_count++;
    end

    task automatic record_core_status(realtime edge_time);
        status_t value;
        value = core_value;
        value.core_ready = `CORE_READY;
        if (core_history_count == 0 || core_history_value[(core_history_count - 1) % HISTORY] !== value) begin
            core_history_value[core_history_count % HISTORY] = value;
            core_history_time[core_history_count % HISTORY] = edge_time;
            core_history_count++;
        end
    endtask

    always @(posedge clk) begin
        realtime edge_time;
        edge_time = $realtime;
        #0.1;
        record_core_status(edge_time);
    end

    always @(negedge rst_n) begin
        realtime edge_time;
        edge_time = $realtime;
        #0.01;
        record_core_status(edge_time);
    end

    always @(posedge rst_n) begin
        core_release_time = $realtime;
    end

    // Count errors by check, named by the message up to its first value
    string check_name [0:31];
    int    check_errors [0:31];
    int    check_count = 0;

    function automatic string check_of(string message);
        int stop;
        byte letter;
        stop = message.len();
        for (int index = 0; index < message.len(); index++) begin
            letter = message[index];
            if (letter == "(" || (letter >= "0" && letter <= "9")) begin
                stop = index;
                break;
            end
        end
        while (stop > 0) begin
            letter = message[stop - 1];
            if (letter != " " && letter != ",") break;
            stop--;
        end
        return message.substr(0, stop - 1);
    endfunction

    function automatic void count_check(string message);
        string name;
        name = check_of(message);
        for (int index = 0; index < check_count; index++) begin
            if (check_name[index] == name) begin
                check_errors[index]++;
                return;
            end
        end
        if (check_count < 32) begin
            check_name[check_count] = name;
            check_errors[check_count] = 1;
            check_count++;
        end
    endfunction

    // Print the first three errors of a trial and at most 25 in all
    int print_limit = 25;

    task automatic fail(string message);
        errors++;
        trial_errors++;
        count_check(message);
        if (trial_errors <= 3 && errors - quiet_errors <= print_limit) begin
            $display("ERROR %0.3f ns, %s: %s", $realtime, trial_name, message);
        end else begin
            quiet_errors++;
        end
    endtask

    // Values

    function automatic int unsigned random_word();
        return $random(random_state);
    endfunction

    function automatic bit legal_pair(logic [1:0] guard, logic [2:0] train);
        return guard <= 2 && train >= 1 && train <= 4 && guard + train <= 4;
    endfunction

    // Pick each group of four bits (the last one takes the rest) nonzero and
    // unlike the same group of the values given
    function automatic logic [31:0] fresh_field(int width, logic [31:0] first, logic [31:0] second,
                                                logic [31:0] third);
        logic [31:0] result;
        logic [31:0] group;
        logic [31:0] mask;
        int size;
        result = '0;
        for (int low = 0; low < width; low += size) begin
            size = (width - low < 8) ? width - low : 4;
            mask = (32'h1 << size) - 1;
            do group = random_word() & mask;
            while (group == 0 || group == ((first >> low) & mask) || group == ((second >> low) & mask)
                   || group == ((third >> low) & mask));
            result |= group << low;
        end
        return result;
    endfunction

    // Pick a legal guard and train pair unlike the one given
    function automatic config_t fresh_pair(config_t value, config_t unlike);
        config_t result;
        result = value;
        do begin
            result.guard = random_word() % 3;
            result.train = 1 + random_word() % 4;
        end while (!legal_pair(result.guard, result.train) || result.guard == unlike.guard
                   || result.train == unlike.train);
        return result;
    endfunction

    function automatic config_t fresh_config(config_t unlike, config_t also_unlike);
        config_t result;
        result.enable = !unlike.enable;
        result.scale = fresh_field(16, unlike.scale, also_unlike.scale, RESET_SCALE);
        result.stride = fresh_field(16, unlike.stride, also_unlike.stride, RESET_STRIDE);
        return fresh_pair(result, unlike);
    endfunction

    function automatic status_t fresh_status(status_t unlike, status_t also_unlike);
        status_t result;
        result.queue_level = fresh_field(9, unlike.queue_level, also_unlike.queue_level, 0);
        result.busy = !unlike.busy;
        result.core_ready = 1'b0;
        result.detections = fresh_field(32, unlike.detections, also_unlike.detections, 0);
        result.targets = fresh_field(32, unlike.targets, also_unlike.targets, 0);
        return result;
    endfunction

    function automatic status_t with_ready(status_t value, bit ready);
        status_t result;
        result = value;
        result.core_ready = ready;
        return result;
    endfunction

    function automatic string config_text(config_t value);
        return $sformatf("enable %b guard %0d train %0d scale %h stride %h",
                         value.enable, value.guard, value.train, value.scale, value.stride);
    endfunction

    function automatic string status_text(status_t value);
        return $sformatf("queue_level %h busy %b core_ready %b detections %h targets %h",
                         value.queue_level, value.busy, value.core_ready, value.detections, value.targets);
    endfunction

    // Expected value lists, in the order in which they may appear

    config_t config_allowed [0:3];
    string   config_label [0:3];
    realtime config_seen [0:3];
    int      config_count = 0;
    int      config_rank = 0;

    status_t status_allowed [0:4];
    string   status_label [0:4];
    realtime status_seen [0:4];
    int      status_count = 0;
    int      status_rank = 0;

    function automatic void config_expect_clear();
        config_count = 0;
        config_rank = 0;
    endfunction

    function automatic void config_expect(config_t value, string label);
        config_allowed[config_count] = value;
        config_label[config_count] = label;
        config_seen[config_count] = -1.0;
        config_count++;
    endfunction

    function automatic void status_expect_clear();
        status_count = 0;
        status_rank = 0;
    endfunction

    function automatic void status_expect(status_t value, string label);
        status_allowed[status_count] = value;
        status_label[status_count] = label;
        status_seen[status_count] = -1.0;
        status_count++;
    endfunction

    // Name the expected value that each field matches
    function automatic string config_fields(config_t value);
        config_t entry;
        string text;
        string name;
        text = "";
        for (int field = 0; field < 5; field++) begin
            name = "none";
            for (int index = 0; index < config_count; index++) begin
                entry = config_allowed[index];
                if ((field == 0 && value.enable === entry.enable)
                        || (field == 1 && value.guard === entry.guard)
                        || (field == 2 && value.train === entry.train)
                        || (field == 3 && value.scale === entry.scale)
                        || (field == 4 && value.stride === entry.stride)) begin
                    name = config_label[index];
                    break;
                end
            end
            case (field)
                0: text = {text, "enable from ", name};
                1: text = {text, ", guard from ", name};
                2: text = {text, ", train from ", name};
                3: text = {text, ", scale from ", name};
                4: text = {text, ", stride from ", name};
            endcase
        end
        return text;
    endfunction

    function automatic string status_fields(status_t value);
        status_t entry;
        string text;
        string name;
        text = "";
        for (int field = 0; field < 5; field++) begin
            name = "none";
            for (int index = 0; index < status_count; index++) begin
                entry = status_allowed[index];
                if ((field == 0 && value.queue_level === entry.queue_level)
                        || (field == 1 && value.busy === entry.busy)
                        || (field == 2 && value.core_ready === entry.core_ready)
                        || (field == 3 && value.detections === entry.detections)
                        || (field == 4 && value.targets === entry.targets)) begin
                    name = status_label[index];
                    break;
                end
            end
            case (field)
                0: text = {text, "queue_level from ", name};
                1: text = {text, ", busy from ", name};
                2: text = {text, ", core_ready from ", name};
                3: text = {text, ", detections from ", name};
                4: text = {text, ", targets from ", name};
            endcase
        end
        return text;
    endfunction

    // History queries

    // Whether the fabric held VALUE at any time from SINCE on
    function automatic bit fabric_held_since(config_t value, realtime since);
        realtime finish;
        finish = $realtime;
        for (int n = fabric_history_count - 1; n >= 0 && n >= fabric_history_count - HISTORY; n--) begin
            if (finish < since) return 1'b0;
            if (fabric_history_value[n % HISTORY] === value) return 1'b1;
            finish = fabric_history_time[n % HISTORY];
        end
        return 1'b0;
    endfunction

    // How long before AT the core last sent VALUE as its status, 0 if it
    // still did at AT, or -1 if VALUE is not in the history
    function automatic realtime status_age(status_t value, realtime at);
        realtime finish;
        finish = $realtime;
        for (int n = core_history_count - 1; n >= 0 && n >= core_history_count - HISTORY; n--) begin
            if (core_history_value[n % HISTORY] === value) return (finish > at) ? 0.0 : at - finish;
            finish = core_history_time[n % HISTORY];
        end
        return -1.0;
    endfunction

    // Check one sample against the list, never moving back in it
    task automatic check_config_value();
        int found;
        found = -1;
        for (int index = config_rank; index < config_count; index++) begin
            if (core_copy === config_allowed[index]) begin
                found = index;
                break;
            end
        end
        if (!legal_pair(core_copy.guard, core_copy.train)) begin
            fail($sformatf("core sees guard %0d with train %0d, an illegal pair", core_copy.guard, core_copy.train));
        end
        if (found >= 0) begin
            config_rank = found;
            if (config_seen[found] < 0.0) config_seen[found] = $realtime;
        end else begin
            for (int index = 0; index < config_rank; index++) begin
                if (core_copy === config_allowed[index]) found = index;
            end
            if (found >= 0) begin
                fail($sformatf("core copy went back to the %s value after the %s value",
                               config_label[found], config_label[config_rank]));
            end else if (fabric_held_since(core_copy, 0.0)) begin
                fail($sformatf("core copy shows (%s), a fabric value that the list does not allow after the %s value",
                               config_text(core_copy), config_label[config_rank]));
            end else begin
                fail($sformatf("core copy is torn or unknown: %s (%s)", config_text(core_copy), config_fields(core_copy)));
            end
        end
    endtask

    task automatic check_status_value();
        int found;
        found = -1;
        for (int index = status_rank; index < status_count; index++) begin
            if (fabric_status === status_allowed[index]) begin
                found = index;
                break;
            end
        end
        if (found >= 0) begin
            status_rank = found;
            if (status_seen[found] < 0.0) status_seen[found] = $realtime;
        end else begin
            for (int index = 0; index < status_rank; index++) begin
                if (fabric_status === status_allowed[index]) found = index;
            end
            if (found >= 0) begin
                fail($sformatf("fabric status went back to the %s value after the %s value",
                               status_label[found], status_label[status_rank]));
            end else if (fabric_status === STATUS_ZERO) begin
                fail($sformatf("fabric status is all zero after the %s value", status_label[status_rank]));
            end else if (status_age(fabric_status, $realtime) >= 0.0) begin
                fail($sformatf("fabric status shows (%s), a core status that the list does not allow after the %s value",
                               status_text(fabric_status), status_label[status_rank]));
            end else begin
                fail($sformatf("fabric status is torn or unknown: %s (%s)", status_text(fabric_status), status_fields(fabric_status)));
            end
        end
    endtask

    // Capture-window model
    // Zero-delay simulation loads a register bank in one event, so it never
    // shows a torn word by itself. A copy that loads its snapshot's value less
    // than one capture period after the snapshot changed is therefore flagged.
    // The clocks are asynchronous, so at another phase the same sequence puts
    // the change on the capture edge, where each bit can resolve either way.
    // A load of any other value (the clear to 0 of a core reset) is not a
    // capture.

    config_t config_snapshot;
    config_t config_snapshot_before;
    realtime config_snapshot_time = -1.0e9;
    status_t status_snapshot;
    status_t status_snapshot_before;
    realtime status_snapshot_time = -1.0e9;
    int config_captures = 0;
    int status_captures = 0;

    always @(`CONFIG_SNAPSHOT) begin
        config_snapshot_before = config_snapshot;
        config_snapshot = `CONFIG_SNAPSHOT;
        config_snapshot_time = $realtime;
    end

    always @(`STATUS_SNAPSHOT) begin
        status_snapshot_before = status_snapshot;
        status_snapshot = `STATUS_SNAPSHOT;
        status_snapshot_time = $realtime;
    end

    realtime config_closest = 1.0e9;
    realtime status_closest = 1.0e9;

    // Report a mix of the two snapshots whose guard and train pair is illegal,
    // if there is one
    task automatic check_config_window(realtime capture_time);
        config_t mixed;
        string example;
        if (core_copy !== config_snapshot && core_copy !== config_snapshot_before) return;
        config_captures++;
        if (capture_time - config_snapshot_time < config_closest) config_closest = capture_time - config_snapshot_time;
        if (config_snapshot_time > capture_time - CORE_PERIOD) begin
            mixed = config_snapshot;
            mixed.guard = config_snapshot_before.guard;
            if (legal_pair(mixed.guard, mixed.train)) begin
                mixed = config_snapshot_before;
                mixed.guard = config_snapshot.guard;
            end
            example = "";
            if (!legal_pair(mixed.guard, mixed.train)) begin
                example = $sformatf(", for example to the illegal pair guard %0d with train %0d", mixed.guard, mixed.train);
            end
            fail($sformatf("core copy loaded (%s) %0.3f ns after its snapshot changed from (%s) to (%s), so it can tear%s",
                           config_text(core_copy), capture_time - config_snapshot_time,
                           config_text(config_snapshot_before), config_text(config_snapshot), example));
        end
    endtask

    task automatic check_status_window(realtime capture_time);
        if (fabric_status !== status_snapshot && fabric_status !== status_snapshot_before) return;
        status_captures++;
        if (capture_time - status_snapshot_time < status_closest) status_closest = capture_time - status_snapshot_time;
        if (status_snapshot_time > capture_time - fabric_period) begin
            fail($sformatf("fabric status loaded (%s) %0.3f ns after its snapshot changed from (%s) to (%s), so it can tear",
                           status_text(fabric_status), capture_time - status_snapshot_time,
                           status_text(status_snapshot_before), status_text(status_snapshot)));
        end
    endtask

    // Sample the core copy after every clk edge
    config_t config_previous;
    bit      config_previous_valid = 1'b0;
    realtime core_edge;
    bit      core_edge_in_reset;

    // Check the first core copy after a core reset
    // core_ready and the core copy load together, so the copy that core_ready
    // rises with is the first one. It must be a value that the fabric held
    // after the core left reset, within 12 fclk cycles of leaving it.
    bit      ready_previous = 1'b0;
    int      first_copies = 0;
    realtime first_copy_time = -1.0;
    realtime first_copy_worst = 0.0;
    realtime enable_high_time = -1.0;

    task automatic check_first_copy();
        realtime delay;
        if (rst_n && `CORE_READY !== 1'b1 && core_enable !== 1'b0) begin
            fail($sformatf("core_enable is %b while core_ready is 0", core_enable));
        end
        if (rst_n && core_enable === 1'b1) enable_high_time = core_edge;
        if (rst_n && !core_edge_in_reset && `CORE_READY === 1'b1 && !ready_previous) begin
            delay = core_edge - core_release_time;
            first_copies++;
            first_copy_time = core_edge;
            if (delay > first_copy_worst) first_copy_worst = delay;
            if (!fabric_held_since(core_copy, core_release_time)) begin
                if (fabric_held_since(core_copy, 0.0)) begin
                    fail($sformatf("core_ready rose with (%s), which the fabric held only before the core left reset at %0.3f ns",
                                   config_text(core_copy), core_release_time));
                end else begin
                    fail($sformatf("core_ready rose with (%s), which the fabric did not hold", config_text(core_copy)));
                end
            end
            if (delay > WRITE_LIMIT * fabric_period) begin
                fail($sformatf("core_ready rose %0.3f ns after the core left reset, more than %0d fclk cycles",
                               delay, WRITE_LIMIT));
            end
        end
        ready_previous = rst_n && `CORE_READY === 1'b1;
    endtask

    always @(posedge clk) begin
        core_edge = $realtime;
        core_edge_in_reset = !rst_n;
        #(SAMPLE_DELAY);
        if (checking) begin
            check_first_copy();
            check_config_value();
            if (rst_n && !core_edge_in_reset && config_previous_valid && core_copy !== config_previous) begin
                check_config_window(core_edge);
            end
        end
        config_previous = core_copy;
        config_previous_valid = rst_n;
    end

    // Sample the fabric status after every fclk edge
    status_t status_previous;
    bit      status_previous_valid = 1'b0;
    realtime fabric_edge;
    bit      fabric_edge_in_reset;

    // Check the age of the fabric status, and its value where the core's
    // status stays the same through a trial
    // The fabric side of the status crossing works through frst_n, so its
    // copy is checked in every fclk cycle, in a fabric reset too.
    realtime status_age_worst = 0.0;
    int      fabric_cycles_after = 99;
    int      fabric_reset_samples = 0;
    int      steady_first_cycles = 0;
    bit      status_steady = 1'b0;
    status_t status_steady_value;

    function automatic string fabric_cycle_text();
        if (fabric_edge_in_reset || !frst_n) return "in the fabric reset";
        if (fabric_cycles_after >= 99) return "long after frst_n rose";
        return $sformatf("in fclk cycle %0d after frst_n rose", fabric_cycles_after);
    endfunction

    task automatic check_status_fresh();
        realtime age;
        if ($isunknown(fabric_status)) begin
            fail($sformatf("fabric status has unknown bits %s: %s", fabric_cycle_text(), status_text(fabric_status)));
            return;
        end
        age = status_age(fabric_status, fabric_edge);
        if (age < 0.0) begin
            fail($sformatf("fabric status %s is (%s), which is none of the core's last %0d status values",
                           fabric_cycle_text(), status_text(fabric_status), HISTORY));
        end else begin
            if (age > status_age_worst) status_age_worst = age;
            if (age > status_limit) begin
                fail($sformatf("fabric status %s is (%s), %0.3f ns out of date, more than 9 fclk and 6 clk cycles (%0.3f ns)",
                               fabric_cycle_text(), status_text(fabric_status), age, status_limit));
            end
        end
        if (fabric_edge_in_reset) fabric_reset_samples++;
        if (status_steady) begin
            if (fabric_status !== status_steady_value) begin
                fail($sformatf("fabric status %s is (%s), but the core's status is (%s)", fabric_cycle_text(),
                               status_text(fabric_status), status_text(status_steady_value)));
            end
            if (fabric_cycles_after == 1) steady_first_cycles++;
        end
    endtask

    always @(posedge fclk) begin
        fabric_edge = $realtime;
        fabric_edge_in_reset = !frst_n;
        if (fabric_edge_in_reset) fabric_cycles_after = 0;
        else if (fabric_cycles_after < 99) fabric_cycles_after++;
        #(SAMPLE_DELAY);
        if (checking) begin
            check_status_fresh();
            check_status_value();
            if (status_previous_valid && fabric_status !== status_previous) begin
                check_status_window(fabric_edge);
            end
        end
        status_previous = fabric_status;
        status_previous_valid = 1'b1;
    end

    // Stimulus steps

    task automatic write_fabric(config_t value, output realtime write_time);
        @(negedge fclk);
        fabric_next = value;
        fabric_write = 1'b1;
        @(posedge fclk);
        write_time = $realtime;
    endtask

    task automatic write_core(status_t value, output realtime write_time);
        @(negedge clk);
        core_next = value;
        core_write = 1'b1;
        @(posedge clk);
        write_time = $realtime;
    endtask

    realtime config_latency_worst = 0.0;
    realtime status_latency_worst = 0.0;

    task automatic wait_config(config_t value, realtime start, bit timed);
        realtime latency;
        for (int cycle = 0; cycle < 2 * CROSS_TIMEOUT; cycle++) begin
            @(posedge clk);
            #(SAMPLE_DELAY + 0.01);
            if (core_copy === value) begin
                latency = $realtime - SAMPLE_DELAY - 0.01 - start;
                if (timed && latency > config_latency_worst) config_latency_worst = latency;
                if (timed && latency > WRITE_LIMIT * fabric_period) begin
                    fail($sformatf("a register write took %0.3f ns to reach the core, more than %0d fclk cycles",
                                   latency, WRITE_LIMIT));
                end
                return;
            end
        end
        fail($sformatf("core copy never reached (%s), it shows (%s)", config_text(value), config_text(core_copy)));
    endtask

    task automatic wait_status(status_t value, realtime start, bit timed);
        realtime latency;
        for (int cycle = 0; cycle < CROSS_TIMEOUT; cycle++) begin
            @(posedge fclk);
            #(SAMPLE_DELAY + 0.01);
            if (fabric_status === value) begin
                latency = $realtime - SAMPLE_DELAY - 0.01 - start;
                if (timed && latency > status_latency_worst) status_latency_worst = latency;
                return;
            end
        end
        fail($sformatf("fabric status never reached (%s), it shows (%s)", status_text(value), status_text(fabric_status)));
    endtask

    // Cross a fresh value both ways with no reset, then move the clock phase
    config_t config_current;
    status_t status_current;

    task automatic prepare(config_t config_value, status_t status_value);
        realtime config_write_time;
        realtime status_write_time;
        config_expect_clear();
        config_expect(config_current, "previous");
        config_expect(config_value, "old");
        status_expect_clear();
        status_expect(with_ready(status_current, 1'b1), "previous");
        status_expect(with_ready(status_value, 1'b1), "old");
        fork
            begin
                write_fabric(config_value, config_write_time);
                wait_config(config_value, config_write_time, 1'b1);
            end
            begin
                write_core(status_value, status_write_time);
                wait_status(with_ready(status_value, 1'b1), status_write_time, 1'b1);
            end
        join
        config_current = config_value;
        status_current = status_value;
        repeat (SETTLE_CYCLES) @(posedge fclk);
        fabric_stretch = (random_word() % 1000) * CORE_PERIOD / 1000.0;
        repeat (2) @(posedge fclk);
    endtask

    function automatic string position_text(int position, real fraction);
        case (position)
            0: return "at the edge";
            1: return "0.3 ns after the edge";
            2: return "mid-cycle";
            default: return $sformatf("%0.2f into the cycle", fraction);
        endcase
    endfunction

    task automatic finish_trial();
        if (trial_errors > 0) failed_trials++;
        trial_errors = 0;
    endtask

    // Fabric reset while a register write crosses
    int fabric_trials = 0;
    int fabric_new_before = 0;
    int fabric_new_crossing = 0;
    int fabric_new_dropped = 0;

    task automatic fabric_trial(int round, int offset, int position);
        config_t old_value;
        config_t new_value;
        status_t status_value;
        realtime write_edge;
        realtime reset_time;
        real fraction;
        int length;

        // Pick values that differ in every field and nibble, half of them
        // with a guard and train mix that is illegal
        old_value = fresh_config(config_current, FABRIC_RESET);
        do new_value = fresh_config(old_value, FABRIC_RESET);
        while (legal_pair(old_value.guard, new_value.train) && legal_pair(new_value.guard, old_value.train)
               && random_word() % 2 == 0);
        status_value = fresh_status(status_current, STATUS_ZERO);
        fraction = 0.05 + (random_word() % 900) / 1000.0;
        length = (position == 3) ? fabric_reset_cycles + random_word() % 3 : fabric_reset_cycles;

        trial_name = "preparing";
        prepare(old_value, status_value);
        trial_name = $sformatf("fabric reset, round %0d, offset %0d, %s, %0d cycles",
                               round, offset, position_text(position, fraction), length);
        config_expect_clear();
        config_expect(old_value, "old");
        config_expect(new_value, "new");
        config_expect(FABRIC_RESET, "reset");
        status_expect_clear();
        status_expect(with_ready(status_value, 1'b1), "old");
        status_steady_value = with_ready(status_value, 1'b1);
        status_steady = 1'b1;

        // Write, then assert frst_n in the chosen cycle
        write_fabric(new_value, write_edge);
        repeat (offset) @(posedge fclk);
        case (position)
            0: ;
            1: #0.3;
            2: @(negedge fclk);
            default: #(fraction * fabric_period);
        endcase
        frst_n = 1'b0;
        reset_time = $realtime;

        // Release on an fclk edge once the length has passed
        do @(posedge fclk);
        while ($realtime - reset_time < length * fabric_period - 0.01);
        #(CLOCK_TO_Q);
        frst_n = 1'b1;

        wait_config(FABRIC_RESET, $realtime, 1'b1);
        wait_status(with_ready(status_value, 1'b1), $realtime, 1'b0);
        repeat (SETTLE_CYCLES) @(posedge fclk);
        status_steady = 1'b0;
        if (core_copy !== FABRIC_RESET) fail($sformatf("core copy ends at (%s)", config_text(core_copy)));

        if (config_seen[1] < 0.0) fabric_new_dropped++;
        else if (config_seen[1] < reset_time) fabric_new_before++;
        else fabric_new_crossing++;
        fabric_trials++;
        config_current = FABRIC_RESET;
        finish_trial();
    endtask

    // Core reset while a status value crosses
    int core_trials = 0;
    int core_new_before = 0;
    int core_new_crossing = 0;
    int core_new_dropped = 0;

    task automatic core_trial(int round, int offset, int position);
        status_t old_value;
        status_t new_value;
        status_t after_value;
        config_t config_value;
        realtime write_edge;
        realtime reset_time;
        real fraction;
        int length;

        old_value = fresh_status(status_current, STATUS_ZERO);
        new_value = fresh_status(old_value, STATUS_ZERO);
        after_value = fresh_status(new_value, old_value);
        after_value.busy = old_value.busy;
        config_value = fresh_config(CORE_RESET, config_current);
        fraction = 0.05 + (random_word() % 900) / 1000.0;
        length = (position == 3) ? core_reset_cycles + random_word() % 5 : core_reset_cycles;

        trial_name = "preparing";
        prepare(config_value, old_value);
        trial_name = $sformatf("core reset, round %0d, offset %0d, %s, %0d cycles",
                               round, offset, position_text(position, fraction), length);
        status_expect_clear();
        status_expect(with_ready(old_value, 1'b1), "old");
        status_expect(with_ready(new_value, 1'b1), "new");
        status_expect(STATUS_ZERO, "reset");
        status_expect(with_ready(after_value, 1'b0), "after, not ready");
        status_expect(with_ready(after_value, 1'b1), "after");
        config_expect_clear();
        config_expect(config_value, "fabric");
        config_expect(CORE_RESET, "reset");
        config_expect(config_value, "fabric again");

        // Change the sources, then assert rst_n in the chosen cycle
        write_core(new_value, write_edge);
        repeat (offset) @(posedge clk);
        case (position)
            0: ;
            1: #0.3;
            2: @(negedge clk);
            default: #(fraction * CORE_PERIOD);
        endcase
        rst_n = 1'b0;
        reset_time = $realtime;

        // Release on a clk edge, and let the sources count again
        do @(posedge clk);
        while ($realtime - reset_time < length * CORE_PERIOD - 0.01);
        #(CLOCK_TO_Q);
        rst_n = 1'b1;
        core_next = after_value;
        core_write = 1'b1;

        wait_status(with_ready(after_value, 1'b1), $realtime, 1'b0);
        wait_config(config_value, $realtime, 1'b0);
        repeat (SETTLE_CYCLES) @(posedge fclk);
        if (fabric_status !== with_ready(after_value, 1'b1)) fail($sformatf("fabric status ends at (%s)", status_text(fabric_status)));
        if (status_seen[2] < 0.0 && status_seen[3] < 0.0) fail("core_ready never read 0 after the core reset");
        if (config_seen[1] < 0.0) fail("core copy never showed its reset value in the core reset");

        if (status_seen[1] < 0.0) core_new_dropped++;
        else if (status_seen[1] < reset_time) core_new_before++;
        else core_new_crossing++;
        core_trials++;
        status_current = after_value;
        finish_trial();
    endtask

    // Move into the current cycle of a clock to the chosen position
    task automatic move_into_cycle(bit fabric_clock, int position, real fraction);
        case (position)
            0: ;
            1: #0.3;
            2: if (fabric_clock) @(negedge fclk); else @(negedge clk);
            default: #(fraction * (fabric_clock ? fabric_period : CORE_PERIOD));
        endcase
    endtask

    // Core reset while the fabric registers are written
    // Variant 0 writes the registers STEP fclk edges before rst_n falls,
    // variant 1 writes them in the core reset, and variant 2 pulses frst_n
    // in the core reset and then writes them. The core copy starts from a
    // value with enable 1, so that a copy of it after the reset shows.
    int held_trials = 0;
    int held_pending = 0;
    int held_enable_off = 0;
    int held_writes_in_reset = 0;

    task automatic held_trial(int round, int variant, int step, int position);
        config_t old_value;
        config_t first_value;
        config_t final_value;
        status_t old_status;
        status_t after_status;
        realtime write_edge;
        realtime reset_time;
        realtime fabric_reset_time;
        realtime release_time;
        real fraction;
        int length;
        bit pending;
        string kind;

        // Pick the written values, enable 0 in the first of them
        old_value = fresh_config(config_current, FABRIC_RESET);
        old_value.enable = 1'b1;
        first_value = fresh_config(old_value, FABRIC_RESET);
        kind = "every field";
        if (variant == 1 && step % 4 == 2) begin
            first_value.enable = old_value.enable;
            first_value.stride = old_value.stride;
            kind = "CFAR alone";
        end else if (variant == 1 && step % 4 == 3) begin
            first_value = old_value;
            first_value.enable = 1'b0;
            kind = "enable 0 alone";
        end else if (variant == 2) begin
            first_value = fresh_config(FABRIC_RESET, old_value);
            first_value.enable = step % 2;
            kind = step % 2 ? "CFAR and STRIDE" : "every field";
        end
        final_value = first_value;
        if (variant == 1 && step % 4 == 1) begin
            final_value = fresh_config(first_value, old_value);
            kind = "twice, enable 0 then 1";
        end
        old_status = fresh_status(status_current, STATUS_ZERO);
        after_status = fresh_status(old_status, STATUS_ZERO);
        fraction = 0.05 + (random_word() % 900) / 1000.0;
        length = (position == 3) ? core_reset_cycles + random_word() % 5 : core_reset_cycles;

        trial_name = "preparing";
        prepare(old_value, old_status);
        case (variant)
            0: trial_name = $sformatf("write %0d fclk edges before a core reset, round %0d, rst_n %s, %0d cycles",
                                      step, round, position_text(position, fraction), length);
            1: trial_name = $sformatf("write of %s in a core reset, round %0d, rst_n %s",
                                      kind, round, position_text(position, fraction));
            default: trial_name = $sformatf("fabric reset and write of %s in a core reset, round %0d, rst_n %s",
                                            kind, round, position_text(position, fraction));
        endcase
        config_expect_clear();
        config_expect(old_value, "old");
        if (variant == 0) config_expect(final_value, "written before the reset");
        config_expect(CORE_RESET, "reset");
        config_expect(final_value, "held at release");
        status_expect_clear();
        status_expect(with_ready(old_status, 1'b1), "old");
        status_expect(STATUS_ZERO, "reset");
        status_expect(with_ready(after_status, 1'b0), "after, not ready");
        status_expect(with_ready(after_status, 1'b1), "after");

        // Write and assert rst_n, in either order
        if (variant == 0) begin
            write_fabric(final_value, write_edge);
            repeat (step) @(posedge fclk);
            move_into_cycle(1'b1, position, fraction);
        end else begin
            @(posedge clk);
            move_into_cycle(1'b0, position, fraction);
        end
        pending = `CONFIG_REQUEST === 1'b1;
        rst_n = 1'b0;
        reset_time = $realtime;
        if (variant == 2) begin
            repeat (random_word() % 3) @(posedge fclk);
            frst_n = 1'b0;
            fabric_reset_time = $realtime;
            do @(posedge fclk);
            while ($realtime - fabric_reset_time < fabric_reset_cycles * fabric_period - 0.01);
            #(CLOCK_TO_Q);
            frst_n = 1'b1;
            repeat (1 + random_word() % 4) @(posedge fclk);
        end
        if (variant != 0) begin
            repeat (random_word() % 4) @(posedge fclk);
            write_fabric(first_value, write_edge);
            if (final_value !== first_value) begin
                repeat (random_word() % 4) @(posedge fclk);
                write_fabric(final_value, write_edge);
            end
            held_writes_in_reset++;
        end

        // Release on a clk edge once 4 clk and 2 fclk cycles have passed
        do @(posedge clk);
        while ($realtime - reset_time < length * CORE_PERIOD - 0.01 || $realtime - reset_time < 2 * fabric_period - 0.01);
        if (variant != 0) repeat (random_word() % 3) @(posedge clk);
        #(CLOCK_TO_Q);
        rst_n = 1'b1;
        release_time = $realtime;
        core_next = after_status;
        core_write = 1'b1;

        wait_config(final_value, release_time, 1'b1);
        wait_status(with_ready(after_status, 1'b1), release_time, 1'b0);
        repeat (SETTLE_CYCLES) @(posedge fclk);
        if (first_copy_time < release_time) fail("core_ready did not rise after the core reset");
        if (core_copy !== final_value) fail($sformatf("core copy ends at (%s)", config_text(core_copy)));
        if (!final_value.enable && enable_high_time > release_time) begin
            fail($sformatf("core_enable was 1 at %0.3f ns, after the core left reset with CTRL.enable 0", enable_high_time));
        end

        if (!final_value.enable) held_enable_off++;
        if (pending) held_pending++;
        held_trials++;
        config_current = final_value;
        status_current = after_status;
        finish_trial();
    endtask

    // Long fabric reset while the core's status changes twice
    // Each change must reach the fabric copy within the status limit, and
    // the copy must show the core's status in every fclk cycle once that has
    // passed, in the reset and after it.
    int long_trials = 0;

    task automatic long_fabric_trial(int round, int index);
        config_t config_value;
        status_t first_value;
        status_t second_value;
        status_t third_value;
        realtime write_edge;
        realtime reset_time;
        int settle;
        int length;

        config_value = fresh_config(config_current, FABRIC_RESET);
        first_value = fresh_status(status_current, STATUS_ZERO);
        second_value = fresh_status(first_value, STATUS_ZERO);
        third_value = fresh_status(second_value, first_value);
        settle = $rtoi(status_limit / fabric_period) + 2;

        trial_name = "preparing";
        prepare(config_value, first_value);
        trial_name = $sformatf("long fabric reset, round %0d, trial %0d", round, index);
        config_expect_clear();
        config_expect(config_value, "old");
        config_expect(FABRIC_RESET, "reset");
        status_expect_clear();
        status_expect(with_ready(first_value, 1'b1), "first");
        status_expect(with_ready(second_value, 1'b1), "second");
        status_expect(with_ready(third_value, 1'b1), "third");
        status_steady_value = with_ready(first_value, 1'b1);
        status_steady = 1'b1;

        // Assert frst_n at a random phase and change the status in it
        @(posedge fclk);
        #((random_word() % 1000) * fabric_period / 1000.0);
        frst_n = 1'b0;
        reset_time = $realtime;
        repeat (1 + random_word() % 4) @(posedge fclk);
        status_steady = 1'b0;
        write_core(second_value, write_edge);
        repeat (settle) @(posedge fclk);
        status_steady_value = with_ready(second_value, 1'b1);
        status_steady = 1'b1;
        repeat (random_word() % 3) @(posedge fclk);
        status_steady = 1'b0;
        write_core(third_value, write_edge);
        repeat (settle) @(posedge fclk);
        status_steady_value = with_ready(third_value, 1'b1);
        status_steady = 1'b1;
        repeat (random_word() % 4) @(posedge fclk);

        // Release on an fclk edge
        @(posedge fclk);
        #(CLOCK_TO_Q);
        frst_n = 1'b1;
        length = $rtoi(($realtime - reset_time) / fabric_period);
        trial_name = $sformatf("long fabric reset, round %0d, trial %0d, %0d cycles", round, index, length);

        wait_config(FABRIC_RESET, $realtime, 1'b1);
        repeat (SETTLE_CYCLES) @(posedge fclk);
        status_steady = 1'b0;
        if (core_copy !== FABRIC_RESET) fail($sformatf("core copy ends at (%s)", config_text(core_copy)));

        long_trials++;
        config_current = FABRIC_RESET;
        status_current = third_value;
        finish_trial();
    endtask

    // Power-on, then the sweeps
    initial begin
        int seed;
        status_t first_status;

        seed = 1;
        if ($value$plusargs("seed=%d", seed)) begin
        end
        if ($value$plusargs("rounds=%d", rounds)) begin
        end
        if ($value$plusargs("fabric_period_ns=%f", fabric_period)) begin
        end
        if ($value$plusargs("core_reset_cycles=%d", core_reset_cycles)) begin
        end
        if ($value$plusargs("fabric_reset_cycles=%d", fabric_reset_cycles)) begin
        end
        if ($value$plusargs("print_errors=%d", print_limit)) begin
        end
        random_state = seed;
        status_limit = 9 * fabric_period + 6 * CORE_PERIOD;
        $display("cfg_sync_reset: seed %0d, %0d rounds, %0d fabric offsets and %0d core offsets at %0d positions",
                 seed, rounds, CONFIG_OFFSETS, STATUS_OFFSETS, POSITIONS);
        $display("cfg_sync_reset: per round also %0d core resets with register writes and %0d long fabric resets",
                 HELD_LEADS * POSITIONS + HELD_WRITES + HELD_FABRIC, LONG_TRIALS);
        $display("cfg_sync_reset: clk %0.3f ns, fclk %0.3f ns, rst_n %0d clk cycles, frst_n %0d fclk cycles or more",
                 CORE_PERIOD, fabric_period, core_reset_cycles, fabric_reset_cycles);

        // Assert both resets, then release each after its minimum length
        first_status = fresh_status(STATUS_ZERO, STATUS_ZERO);
        config_expect_clear();
        config_expect(CORE_RESET, "reset");
        config_expect(FABRIC_RESET, "fabric");
        status_expect_clear();
        status_expect(STATUS_ZERO, "reset");
        status_expect(with_ready(first_status, 1'b0), "first, not ready");
        status_expect(with_ready(first_status, 1'b1), "first");
        #1;
        rst_n = 1'b0;
        frst_n = 1'b0;
        repeat (2) @(posedge clk);
        checking = 1'b1;
        fork
            begin
                repeat (fabric_reset_cycles) @(posedge fclk);
                #(CLOCK_TO_Q);
                frst_n = 1'b1;
            end
            begin
                repeat (core_reset_cycles) @(posedge clk);
                #(CLOCK_TO_Q);
                rst_n = 1'b1;
                core_next = first_status;
                core_write = 1'b1;
            end
        join
        wait_config(FABRIC_RESET, $realtime, 1'b0);
        wait_status(with_ready(first_status, 1'b1), $realtime, 1'b0);
        config_current = FABRIC_RESET;
        status_current = first_status;
        finish_trial();

        for (int round = 1; round <= rounds; round++) begin
            for (int offset = 0; offset < CONFIG_OFFSETS; offset++) begin
                for (int position = 0; position < POSITIONS; position++) begin
                    fabric_trial(round, offset, position);
                end
            end
            $display("cfg_sync_reset: round %0d/%0d, %0d fabric reset trials (new value taken before the reset %0d, while crossing %0d, dropped %0d), %0d errors",
                     round, rounds, fabric_trials, fabric_new_before, fabric_new_crossing, fabric_new_dropped, errors);
            $fflush();
            for (int offset = 0; offset < STATUS_OFFSETS; offset++) begin
                for (int position = 0; position < POSITIONS; position++) begin
                    core_trial(round, offset, position);
                end
            end
            $display("cfg_sync_reset: round %0d/%0d, %0d core reset trials (new status taken before the reset %0d, while crossing %0d, dropped %0d), %0d errors",
                     round, rounds, core_trials, core_new_before, core_new_crossing, core_new_dropped, errors);
            $fflush();
            for (int step = 0; step < HELD_LEADS; step++) begin
                for (int position = 0; position < POSITIONS; position++) begin
                    held_trial(round, 0, step, position);
                end
            end
            for (int step = 0; step < HELD_WRITES; step++) begin
                held_trial(round, 1, step, (step / 4) % POSITIONS);
            end
            for (int step = 0; step < HELD_FABRIC; step++) begin
                held_trial(round, 2, step, (step / 2) % POSITIONS);
            end
            $display("cfg_sync_reset: round %0d/%0d, %0d core reset trials with register writes (request pending at rst_n %0d, written in the reset %0d, enable 0 at release %0d), %0d errors",
                     round, rounds, held_trials, held_pending, held_writes_in_reset, held_enable_off, errors);
            $fflush();
            for (int index = 0; index < LONG_TRIALS; index++) begin
                long_fabric_trial(round, index);
            end
            $display("cfg_sync_reset: round %0d/%0d, %0d long fabric reset trials, %0d errors",
                     round, rounds, long_trials, errors);
            $fflush();
        end

        // Judge coverage, then the result
        trial_name = "summary";
        if (fabric_new_crossing == 0 || fabric_new_dropped == 0 || fabric_new_before == 0) begin
            fail("the fabric reset sweep missed an outcome of the register crossing");
        end
        if (core_new_crossing == 0 || core_new_dropped == 0 || core_new_before == 0) begin
            fail("the core reset sweep missed an outcome of the status crossing");
        end
        if (config_captures == 0 || status_captures == 0) begin
            fail("the capture-window model saw no capture");
        end
        if (held_pending == 0 || held_writes_in_reset == 0 || held_enable_off == 0 || long_trials == 0) begin
            fail("the core reset sweep with register writes missed a pending request, a write in the reset or enable 0");
        end
        if (first_copies != 1 + core_trials + held_trials) begin
            fail($sformatf("%0d first core copies checked for %0d core resets", first_copies, 1 + core_trials + held_trials));
        end
        if (steady_first_cycles == 0 || fabric_reset_samples == 0) begin
            fail("the fabric status was not checked in a fabric reset or in the first fclk cycle after one");
        end
        $display("cfg_sync_reset: %0d core copy loads, the closest %0.3f ns after a snapshot change (limit %0.3f)",
                 config_captures, config_closest, CORE_PERIOD);
        $display("cfg_sync_reset: %0d fabric status loads, the closest %0.3f ns after a snapshot change (limit %0.3f)",
                 status_captures, status_closest, fabric_period);
        $display("cfg_sync_reset: worst latency %0.3f ns write to core copy (limit %0.3f), %0.3f ns status to fabric",
                 config_latency_worst, WRITE_LIMIT * fabric_period, status_latency_worst);
        $display("cfg_sync_reset: %0d first core copies after a core reset, the latest %0.3f ns after the core left reset (limit %0.3f)",
                 first_copies, first_copy_worst, WRITE_LIMIT * fabric_period);
        $display("cfg_sync_reset: fabric status checked in %0d fclk cycles of a fabric reset and %0d first cycles after one, the oldest %0.3f ns out of date (limit %0.3f)",
                 fabric_reset_samples, steady_first_cycles, status_age_worst, status_limit);
        if (errors == 0) begin
            $display("CFG_SYNC RESET PASS, %0d trials", fabric_trials + core_trials + held_trials + long_trials);
            $finish;
        end else begin
            for (int index = 0; index < check_count; index++) begin
                $display("cfg_sync_reset: %6d errors: %s", check_errors[index], check_name[index]);
            end
            $display("CFG_SYNC RESET FAIL, %0d errors in %0d of %0d trials", errors, failed_trials,
                     fabric_trials + core_trials + held_trials + long_trials);
            $fatal(1, "cfg_sync reset check failed");
        end
    end

endmodule
