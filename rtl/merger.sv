// Result merger with reorder buffer

module merger (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             test_enable,
    output logic             alloc_ready,
    output logic [6:0]       alloc_tag,
    input  logic             alloc,
    input  logic [3:0]       res_valid,
    output logic [3:0]       res_ready,
    input  logic [3:0][63:0] res_data,
    input  logic [3:0][6:0]  res_tag,
    input  logic [3:0][2:0]  res_count,
    input  logic [3:0]       res_last,
    output logic             tgt_valid,
    output logic [63:0]      tgt_data,
    output logic             tgt_last,
    input  logic             tgt_ready,
    output logic             detection_done,
    output logic             target_sent,
    output logic             busy
);

    localparam int SLOTS = 128;
    localparam int CREDITS = 4;
    localparam int DEPTH = 3;

    // slot pointers
    logic [7:0] head;
    logic [7:0] tail;
    logic [7:0] head_next;
    logic [7:0] tail_next;
    logic [6:0] head_slot;
    logic [6:0] head_slot_plus;

    // slot table
    logic [SLOTS-1:0]      slot_done;
    logic [SLOTS-1:0][2:0] slot_count;

    // result arbiter
    logic [3:0]      grant;
    logic [1:0]      last_grant;
    logic [3:0]      take;
    logic [3:0]      request;
    logic            accepted;
    logic            pick_found;
    logic [1:0]      pick;
    logic [1:0]      candidate;
    logic [3:0][1:0] engine_rank;

    // accepted transfer
    logic [63:0] in_data;
    logic [6:0]  in_tag;
    logic [2:0]  in_count;
    logic        in_last;
    logic [1:0]  in_rank;

    // write stage
    logic        write_valid;
    logic [6:0]  write_tag;
    logic [1:0]  write_rank;
    logic [2:0]  write_count;
    logic        write_last;
    logic [1:0]  write_enable;
    logic [63:0] write_data;
    logic        write_clk;

    // head slot and read stages
    logic       head_done;
    logic [2:0] head_count;
    logic [1:0] read_rank;
    logic       read_bank;
    logic       read_issue;
    logic       read_last;
    logic       empty_free;
    logic       advance;
    logic       stage1_valid;
    logic       stage1_bank;
    logic       stage1_last;
    logic       stage2_valid;
    logic       stage2_bank;
    logic       stage2_last;

    // reorder banks
    logic [1:0]       bank_enable;
    logic [1:0][7:0]  bank_address;
    logic [1:0][63:0] bank_rdata;
    logic [63:0]      incoming_data;

    // output register and queue
    logic [2:0]            credit;
    logic [2:0]            credit_next;
    logic                  pop;
    logic                  out_free;
    logic                  out_load;
    logic                  out_clk;
    logic                  fifo_empty;
    logic                  push;
    logic                  pull;
    logic [1:0]            fifo_count;
    logic [1:0]            fifo_read;
    logic [1:0]            fifo_write;
    logic [DEPTH-1:0]      fifo_last;
    logic [63:0]           fifo_data [DEPTH];
    logic [DEPTH-1:0]      fifo_clk;

    // select accepted transfer, grant is one-hot
    always_comb begin
        take = grant & res_valid;
        accepted = |take;
        in_data = '0;
        in_tag = '0;
        in_count = '0;
        in_last = 1'b0;
        in_rank = '0;
        for (int e = 0; e < 4; e++) begin
            in_data = in_data | (res_data[e] & {64{grant[e]}});
            in_tag = in_tag | (res_tag[e] & {7{grant[e]}});
            in_count = in_count | (res_count[e] & {3{grant[e]}});
            in_last = in_last | (res_last[e] & grant[e]);
            in_rank = in_rank | (engine_rank[e] & {2{grant[e]}});
        end
    end

    // pick next engine after the last grant
    always_comb begin
        request = res_valid & ~take;
        pick_found = 1'b0;
        pick = last_grant;
        for (int k = 1; k <= 4; k++) begin
            candidate = last_grant + 2'(k);
            if (!pick_found && request[candidate]) begin
                pick_found = 1'b1;
                pick = candidate;
            end
        end
    end

    // Grant only an engine seen valid and not served now, so that every
    // grant is taken. A burst keeps its grant while no other engine waits.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            grant <= '0;
            last_grant <= 2'd3;
        end else if (pick_found) begin
            grant <= 4'b0001 << pick;
            last_grant <= pick;
        end else if (!(accepted && !in_last)) begin
            grant <= '0;
        end
    end

    assign res_ready = grant;

    // count records per engine burst
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            engine_rank <= '0;
        end else begin
            for (int e = 0; e < 4; e++) begin
                if (take[e]) begin
                    engine_rank[e] <= res_last[e] ? 2'd0 : engine_rank[e] + 2'd1;
                end
            end
        end
    end

    // load write stage
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_valid <= 1'b0;
            write_tag <= '0;
            write_rank <= '0;
            write_count <= '0;
            write_last <= 1'b0;
            write_enable <= '0;
        end else begin
            write_valid <= accepted;
            write_enable[0] <= accepted && in_count != 3'd0 && !in_tag[0];
            write_enable[1] <= accepted && in_count != 3'd0 && in_tag[0];
            if (accepted) begin
                write_tag <= in_tag;
                write_rank <= in_rank;
                write_count <= in_count;
                write_last <= in_last;

                // check result against the slot table
                assert ({1'b0, in_tag - head_slot} < tail - head)
                else $error("merger: result for slot %0d, which is not allocated", in_tag);
                assert (!slot_done[in_tag] && !(write_valid && write_last && write_tag == in_tag))
                else $error("merger: second result burst for done slot %0d", in_tag);
                assert (in_count <= 3'd4)
                else $error("merger: result count %0d above 4", in_count);
                assert (in_last == ({1'b0, in_rank} == (in_count == 3'd0 ? 3'd0 : in_count - 3'd1)))
                else $error("merger: burst for slot %0d does not end after its count", in_tag);
            end
        end
    end

    clock_gate u_write_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (accepted),
        .test_enable (test_enable),
        .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            write_data <= '0;
        end else begin
            write_data <= in_data;
        end
    end

    // decide read of head slot, a result write wins the bank
    assign head_slot = head[6:0];
    assign head_slot_plus = head_slot + 7'd1;
    assign read_bank = head[0];

    always_comb begin
        read_issue = head_done && head_count != 3'd0 && credit != 3'(CREDITS) && !write_enable[read_bank];
        read_last = read_issue && {1'b0, read_rank} == head_count - 3'd1;
        empty_free = head_done && head_count == 3'd0 && credit == 3'd0;
        advance = read_last || empty_free;
        head_next = head + {7'd0, advance};
        tail_next = tail + {7'd0, alloc && alloc_ready};
    end

    // advance pointers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head <= '0;
            tail <= '0;
            read_rank <= '0;
        end else begin
            head <= head_next;
            tail <= tail_next;
            if (advance) begin
                read_rank <= '0;
            end else if (read_issue) begin
                read_rank <= read_rank + 2'd1;
            end
        end
    end

    assign alloc_tag = tail[6:0];

    // Sample the head slot from the table as it stands, so that a slot
    // marked done in this cycle is seen one cycle later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_done <= 1'b0;
            head_count <= '0;
        end else if (advance) begin
            head_done <= slot_done[head_slot_plus];
            head_count <= slot_count[head_slot_plus];
        end else begin
            head_done <= slot_done[head_slot];
            head_count <= slot_count[head_slot];
        end
    end

    // mark slots done and free them
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot_done <= '0;
            slot_count <= '0;
        end else begin
            for (int s = 0; s < SLOTS; s++) begin
                if (write_valid && write_last && write_tag == 7'(s)) begin
                    slot_done[s] <= 1'b1;
                    slot_count[s] <= write_count;
                end else if (advance && head_slot == 7'(s)) begin
                    slot_done[s] <= 1'b0;
                end
            end
        end
    end

    // drive reorder banks
    always_comb begin
        for (int b = 0; b < 2; b++) begin
            bank_enable[b] = write_enable[b] || (read_issue && read_bank == 1'(b));
            if (write_enable[b]) begin
                bank_address[b] = {write_tag[6:1], write_rank};
            end else begin
                bank_address[b] = {head[6:1], read_rank};
            end
        end
    end

    sram_sp_256x64 u_rob0 (
        .clk   (clk),
        .rst_n (rst_n),
        .enable(bank_enable[0]),
        .write (write_enable[0]),
        .addr  (bank_address[0]),
        .wdata (write_data),
        .rdata (bank_rdata[0])
    );

    sram_sp_256x64 u_rob1 (
        .clk   (clk),
        .rst_n (rst_n),
        .enable(bank_enable[1]),
        .write (write_enable[1]),
        .addr  (bank_address[1]),
        .wdata (write_data),
        .rdata (bank_rdata[1])
    );

    // track reads through the macro and its output register
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage1_bank <= 1'b0;
            stage1_last <= 1'b0;
            stage2_valid <= 1'b0;
            stage2_bank <= 1'b0;
            stage2_last <= 1'b0;
        end else begin
            stage1_valid <= read_issue;
            stage1_bank <= read_bank;
            stage1_last <= read_last;
            stage2_valid <= stage1_valid;
            stage2_bank <= stage1_bank;
            stage2_last <= stage1_last;
        end
    end

    assign incoming_data = stage2_bank ? bank_rdata[1] : bank_rdata[0];

    // Count records issued and not yet sent. Four credits cover the read
    // loop, so a record leaves every cycle while tgt_ready stays high.
    always_comb begin
        pop = tgt_valid && tgt_ready;
        out_free = !tgt_valid || pop;
        fifo_empty = fifo_count == 2'd0;
        out_load = out_free && (!fifo_empty || stage2_valid);
        pull = out_free && !fifo_empty;
        push = stage2_valid && !(out_free && fifo_empty);
        if (read_issue && !pop) begin
            credit_next = credit + 3'd1;
        end else if (pop && !read_issue) begin
            credit_next = credit - 3'd1;
        end else begin
            credit_next = credit;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= '0;
        end else begin
            credit <= credit_next;
        end
    end

    // output register
    clock_gate u_out_gate (
        .clk         (clk),
        .rst_n       (rst_n),
        .enable      (out_load),
        .test_enable (test_enable),
        .gated_clk   (out_clk)
    );

    always_ff @(posedge out_clk or negedge rst_n) begin
        if (!rst_n) begin
            tgt_data <= '0;
        end else if (!fifo_empty) begin
            tgt_data <= fifo_data[fifo_read];
        end else begin
            tgt_data <= incoming_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            tgt_valid <= 1'b0;
            tgt_last <= 1'b0;
        end else if (out_free) begin
            tgt_valid <= !fifo_empty || stage2_valid;
            if (!fifo_empty) begin
                tgt_last <= fifo_last[fifo_read];
            end else if (stage2_valid) begin
                tgt_last <= stage2_last;
            end
        end
    end

    // output queue
    for (genvar i = 0; i < DEPTH; i++) begin : g_fifo
        clock_gate u_entry_gate (
            .clk         (clk),
            .rst_n       (rst_n),
            .enable      (push && fifo_write == 2'(i)),
            .test_enable (test_enable),
            .gated_clk   (fifo_clk[i])
        );

        logic [63:0] entry;

        always_ff @(posedge fifo_clk[i] or negedge rst_n) begin
            if (!rst_n) begin
                entry <= '0;
            end else begin
                entry <= incoming_data;
            end
        end

        assign fifo_data[i] = entry;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fifo_last <= '0;
            fifo_read <= '0;
            fifo_write <= '0;
            fifo_count <= '0;
        end else begin
            if (push) begin
                fifo_last[fifo_write] <= stage2_last;
                fifo_write <= fifo_write == 2'(DEPTH - 1) ? 2'd0 : fifo_write + 2'd1;
            end
            if (pull) begin
                fifo_read <= fifo_read == 2'(DEPTH - 1) ? 2'd0 : fifo_read + 2'd1;
            end
            if (push && !pull) begin
                assert (fifo_count != 2'(DEPTH))
                else $error("merger: output queue overflow");
                fifo_count <= fifo_count + 2'd1;
            end else if (pull && !push) begin
                fifo_count <= fifo_count - 2'd1;
            end
        end
    end

    // status pulses and flags
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detection_done <= 1'b0;
            target_sent <= 1'b0;
            busy <= 1'b0;
            alloc_ready <= 1'b0;
        end else begin
            detection_done <= (pop && tgt_last) || empty_free;
            target_sent <= pop;
            // A detection is in flight until its last record is sent: its
            // slot is freed when the last read is issued, and the records
            // issued and not yet sent are those that hold a credit.
            busy <= head_next != tail_next || credit_next != 3'd0;
            alloc_ready <= tail_next - head_next != 8'(SLOTS);
        end
    end

endmodule
