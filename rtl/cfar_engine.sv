// Angle CFAR engine

module cfar_engine
    import cfar_engine_pkg::*;
(
    input  logic        clk,
    input  logic        rst_n,
    input  logic        disp_start,
    input  logic [6:0]  disp_tag,
    input  logic [8:0]  disp_range,
    input  logic [6:0]  disp_doppler,
    input  logic [1:0]  disp_guard,
    input  logic [2:0]  disp_train,
    input  logic [15:0] disp_scale,
    input  logic        disp_wr_en,
    input  logic [7:0]  disp_wr_addr,
    input  logic [31:0] disp_wr_data,
    output logic        disp_ready,
    output logic        res_valid,
    input  logic        res_ready,
    output logic [63:0] res_data,
    output logic [6:0]  res_tag,
    output logic [2:0]  res_count,
    output logic        res_last,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [3:0]  scan_in,
    output logic [3:0]  scan_out
);

    detection_t  disp_detection;

    // bank fill
    logic [1:0]  fill_select;
    logic        fill_write;
    logic [7:0]  fill_addr;
    logic [31:0] fill_data;
    logic        bank_full;
    logic        process_bank;
    detection_t  process_detection;
    logic        take;
    logic        release_valid;

    // passes
    logic        horizontal_start;
    logic        horizontal_bank;
    logic [2:0]  horizontal_size;
    logic [2:0]  horizontal_shift;
    logic        horizontal_done;
    logic        list_free;
    logic        vertical_start;
    logic        vertical_bank;
    logic [2:0]  vertical_size;
    logic [1:0]  vertical_guard;
    logic [2:0]  vertical_shift;
    logic [15:0] vertical_scale;
    logic [6:0]  vertical_tag;
    logic [8:0]  vertical_range;
    logic [6:0]  vertical_doppler;
    logic        vertical_done;
    logic        refine_load;

    // spectrum reads
    logic        horizontal_read;
    logic [7:0]  horizontal_addr;
    logic        vertical_read;
    logic [7:0]  vertical_addr;
    logic        core_read;
    logic        core_bank;
    logic [7:0]  core_addr;
    logic [1:0]  core_bank_delay;
    logic [31:0] core_data;
    logic        refine_read;
    logic        refine_bank;
    logic [7:0]  refine_addr;
    logic [31:0] refine_data;
    logic [1:0]  spec_enable;
    logic [7:0]  spec_addr [2];
    logic [31:0] spec_data [2];

    // stored sums
    logic        sum_write;
    logic [7:0]  sum_write_addr;
    logic [31:0] sum_write_data;
    logic        sum_read;
    logic [7:0]  sum_read_addr;
    logic [31:0] sum_data;

    // window rings
    logic        horizontal_ring_write;
    logic        horizontal_ring;
    logic [3:0]  horizontal_ring_row;
    logic [31:0] horizontal_ring_data;
    logic        horizontal_ring_read;
    logic [3:0]  horizontal_ring_read_row;
    logic        horizontal_ring_read_next;
    logic [3:0]  horizontal_ring_read_row_next;
    logic        vertical_ring_write;
    logic        vertical_ring;
    logic [3:0]  vertical_ring_row;
    logic [31:0] vertical_ring_data;
    logic        vertical_ring_read;
    logic [3:0]  vertical_ring_read_row;
    logic        vertical_ring_read_next;
    logic [3:0]  vertical_ring_read_row_next;
    logic        ring_write;
    logic        ring_select;
    logic [3:0]  ring_row;
    logic [31:0] ring_data;
    logic [3:0]  ring_read_row;
    logic [3:0]  ring_read_row_next;
    logic [3:0]  ring_read_row_held;
    logic [31:0] ring0_data;
    logic [31:0] ring1_data;

    // candidates and peaks
    logic        candidate_valid;
    logic        candidate_lane;
    logic [15:0] candidate_magnitude;
    logic [18:0] candidate_outer;
    logic [18:0] candidate_guard;
    logic [3:0]  candidate_row;
    logic [3:0]  candidate_walk;
    logic        peak_valid;
    logic [24:0] peak_key;
    logic [10:0] peak_margin;
    logic [2:0]  peak_count;
    logic [24:0] entry_key [4];
    logic [10:0] entry_margin [4];
    logic        refine_busy;
    logic        refine_done;
    logic [5:0]  azimuth_offset [4];
    logic [5:0]  elevation_offset [4];
    logic        result_busy;

    // scan chains are stitched by the flow
    logic        unused_scan;

    assign scan_out    = 4'd0;
    assign unused_scan = ^{test_mode, scan_in};

    assign disp_detection = '{
        tag:           disp_tag,
        range_index:   disp_range,
        doppler_index: disp_doppler,
        guard:         disp_guard,
        train:         disp_train,
        scale:         disp_scale
    };

    engine_fill u_fill (
        .clk               (clk),
        .rst_n             (rst_n),
        .disp_start        (disp_start),
        .disp_detection    (disp_detection),
        .disp_wr_en        (disp_wr_en),
        .disp_wr_addr      (disp_wr_addr),
        .disp_wr_data      (disp_wr_data),
        .disp_ready        (disp_ready),
        .fill_select       (fill_select),
        .write_enable      (fill_write),
        .write_addr        (fill_addr),
        .write_data        (fill_data),
        .bank_full         (bank_full),
        .process_bank      (process_bank),
        .process_detection (process_detection),
        .take              (take),
        .release_valid     (release_valid),
        .release_bank      (refine_bank)
    );

    engine_sequencer u_sequencer (
        .clk                (clk),
        .rst_n              (rst_n),
        .bank_full          (bank_full),
        .process_bank       (process_bank),
        .process_detection  (process_detection),
        .take               (take),
        .horizontal_start   (horizontal_start),
        .horizontal_bank    (horizontal_bank),
        .horizontal_size    (horizontal_size),
        .horizontal_shift   (horizontal_shift),
        .horizontal_done    (horizontal_done),
        .list_free          (list_free),
        .vertical_start     (vertical_start),
        .vertical_bank      (vertical_bank),
        .vertical_size      (vertical_size),
        .vertical_guard     (vertical_guard),
        .vertical_shift     (vertical_shift),
        .vertical_scale     (vertical_scale),
        .vertical_tag       (vertical_tag),
        .vertical_range     (vertical_range),
        .vertical_doppler   (vertical_doppler),
        .vertical_done      (vertical_done),
        .refine_load        (refine_load)
    );

    assign list_free = !refine_busy && !result_busy;

    engine_hpass u_hpass (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_en           (scan_en),
        .start             (horizontal_start),
        .size              (horizontal_size),
        .shift             (horizontal_shift),
        .done              (horizontal_done),
        .read_enable       (horizontal_read),
        .read_addr         (horizontal_addr),
        .read_data         (core_data),
        .ring_write_enable (horizontal_ring_write),
        .ring_write_ring   (horizontal_ring),
        .ring_write_row    (horizontal_ring_row),
        .ring_write_data   (horizontal_ring_data),
        .ring_read_enable  (horizontal_ring_read),
        .ring_read_row     (horizontal_ring_read_row),
        .ring_read_next    (horizontal_ring_read_next),
        .ring_read_row_next (horizontal_ring_read_row_next),
        .ring0_data        (ring0_data),
        .ring1_data        (ring1_data),
        .sum_write         (sum_write),
        .sum_addr          (sum_write_addr),
        .sum_data          (sum_write_data)
    );

    engine_vpass u_vpass (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_en             (scan_en),
        .start               (vertical_start),
        .size                (vertical_size),
        .guard               (vertical_guard),
        .shift               (vertical_shift),
        .done                (vertical_done),
        .read_enable         (vertical_read),
        .read_addr           (vertical_addr),
        .read_data           (core_data),
        .sum_read            (sum_read),
        .sum_addr            (sum_read_addr),
        .sum_data            (sum_data),
        .ring_write_enable   (vertical_ring_write),
        .ring_write_ring     (vertical_ring),
        .ring_write_row      (vertical_ring_row),
        .ring_write_data     (vertical_ring_data),
        .ring_read_enable    (vertical_ring_read),
        .ring_read_row       (vertical_ring_read_row),
        .ring_read_next      (vertical_ring_read_next),
        .ring_read_row_next  (vertical_ring_read_row_next),
        .ring0_data          (ring0_data),
        .ring1_data          (ring1_data),
        .candidate_valid     (candidate_valid),
        .candidate_lane      (candidate_lane),
        .candidate_magnitude (candidate_magnitude),
        .candidate_outer     (candidate_outer),
        .candidate_guard     (candidate_guard),
        .candidate_row       (candidate_row),
        .candidate_walk      (candidate_walk)
    );

    // share the window port between the passes
    assign ring_write    = horizontal_ring_write || vertical_ring_write;
    assign ring_select   = horizontal_ring_write ? horizontal_ring : vertical_ring;
    assign ring_row      = horizontal_ring_write ? horizontal_ring_row : vertical_ring_row;
    assign ring_data     = horizontal_ring_write ? horizontal_ring_data : vertical_ring_data;
    assign ring_read_row = horizontal_ring_read ? horizontal_ring_read_row : vertical_ring_read_row;

    // The window registers its read row, so it takes the row of the next cycle.
    assign ring_read_row_next = horizontal_ring_read_next ? horizontal_ring_read_row_next
                                                          : vertical_ring_read_row_next;

    engine_window u_window (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_en      (scan_en),
        .write_enable (ring_write),
        .write_ring   (ring_select),
        .write_row    (ring_row),
        .write_data   (ring_data),
        .read_row_next (ring_read_row_next),
        .ring0_data   (ring0_data),
        .ring1_data   (ring1_data)
    );

    engine_test u_test (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scale               (vertical_scale),
        .shift               (vertical_shift),
        .candidate_valid     (candidate_valid),
        .candidate_lane      (candidate_lane),
        .candidate_magnitude (candidate_magnitude),
        .candidate_outer     (candidate_outer),
        .candidate_guard     (candidate_guard),
        .candidate_row       (candidate_row),
        .candidate_walk      (candidate_walk),
        .peak_valid          (peak_valid),
        .peak_key            (peak_key),
        .peak_margin         (peak_margin)
    );

    engine_top4 u_top4 (
        .clk          (clk),
        .rst_n        (rst_n),
        .clear        (vertical_start),
        .insert       (peak_valid),
        .key          (peak_key),
        .margin       (peak_margin),
        .count        (peak_count),
        .entry_key    (entry_key),
        .entry_margin (entry_margin)
    );

    engine_refine u_refine (
        .clk              (clk),
        .rst_n            (rst_n),
        .load             (refine_load),
        .load_bank        (vertical_bank),
        .busy             (refine_busy),
        .done             (refine_done),
        .bank             (refine_bank),
        .count            (peak_count),
        .entry_key        (entry_key),
        .read_enable      (refine_read),
        .read_addr        (refine_addr),
        .read_data        (refine_data),
        .release_valid    (release_valid),
        .azimuth_offset   (azimuth_offset),
        .elevation_offset (elevation_offset)
    );

    engine_result u_result (
        .clk              (clk),
        .rst_n            (rst_n),
        .start            (refine_done),
        .busy             (result_busy),
        .tag              (vertical_tag),
        .range_index      (vertical_range),
        .doppler_index    (vertical_doppler),
        .count            (peak_count),
        .entry_key        (entry_key),
        .entry_margin     (entry_margin),
        .azimuth_offset   (azimuth_offset),
        .elevation_offset (elevation_offset),
        .res_valid        (res_valid),
        .res_ready        (res_ready),
        .res_data         (res_data),
        .res_tag          (res_tag),
        .res_count        (res_count),
        .res_last         (res_last)
    );

    // route the spectrum ports: fill writes, refine and pass reads
    assign core_read = horizontal_read || vertical_read;
    assign core_bank = horizontal_read ? horizontal_bank : vertical_bank;
    assign core_addr = horizontal_read ? horizontal_addr : vertical_addr;

    for (genvar bank = 0; bank < 2; bank++) begin : g_bank
        logic refine_here;
        logic core_here;

        assign refine_here       = refine_read && (refine_bank == bank[0]);
        assign core_here         = core_read && (core_bank == bank[0]);
        assign spec_enable[bank] = fill_select[bank] ? fill_write : (refine_here || core_here);
        assign spec_addr[bank]   = fill_select[bank] ? fill_addr : (refine_here ? refine_addr : core_addr);
    end

    sram_sp_256x32 u_spec0 (
        .clk    (clk),
        .rst_n  (rst_n),
        .enable (spec_enable[0]),
        .write  (fill_select[0]),
        .addr   (spec_addr[0]),
        .wdata  (fill_data),
        .rdata  (spec_data[0])
    );

    sram_sp_256x32 u_spec1 (
        .clk    (clk),
        .rst_n  (rst_n),
        .enable (spec_enable[1]),
        .write  (fill_select[1]),
        .addr   (spec_addr[1]),
        .wdata  (fill_data),
        .rdata  (spec_data[1])
    );

    // return read data from the bank that was read two cycles before
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            core_bank_delay <= '0;
        end else begin
            core_bank_delay <= {core_bank_delay[0], core_bank};
        end
    end

    assign core_data   = core_bank_delay[1] ? spec_data[1] : spec_data[0];
    assign refine_data = refine_bank ? spec_data[1] : spec_data[0];

    sram_tp_256x32 u_hsum (
        .clk        (clk),
        .rst_n      (rst_n),
        .write      (sum_write),
        .write_addr (sum_write_addr),
        .wdata      (sum_write_data),
        .read       (sum_read),
        .read_addr  (sum_read_addr),
        .rdata      (sum_data)
    );

    // hold the window read row for the check below
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ring_read_row_held <= '0;
        end else begin
            ring_read_row_held <= ring_read_row_next;
        end
    end

    // catch schedule errors between the passes
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            assert (!(horizontal_ring_read || vertical_ring_read) || (ring_read_row_held == ring_read_row))
            else $error("cfar_engine: window read row registered ahead does not match");
            assert (!(horizontal_read && vertical_read))
            else $error("cfar_engine: both passes read the spectrum");
            assert (!(horizontal_ring_write && vertical_ring_write))
            else $error("cfar_engine: both passes write the window");
            assert (!(horizontal_ring_read && vertical_ring_read))
            else $error("cfar_engine: both passes read the window");
            assert (!(horizontal_ring_read_next && vertical_ring_read_next))
            else $error("cfar_engine: both passes read the window in the next cycle");
            assert (!(refine_read && core_read && (refine_bank == core_bank)))
            else $error("cfar_engine: refine and pass read one bank");
            assert (!((refine_read && fill_select[refine_bank]) || (core_read && fill_select[core_bank])))
            else $error("cfar_engine: read of a bank that is filling");
        end
    end

endmodule
