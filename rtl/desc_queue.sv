// Descriptor queue

module desc_queue (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,

    input  logic        desc_valid,
    input  logic [31:0] desc_data,
    output logic        desc_ready,

    output logic        head_valid,
    output logic [31:0] head_data,
    input  logic        pop,

    output logic [8:0]  level
);

    localparam logic [8:0] CAPACITY = 9'd256;

    logic        push;
    logic        bypass;
    logic        memory_write;
    logic        read_slot;
    logic [1:0]  read_pipe;
    logic [7:0]  write_pointer;
    logic [7:0]  read_pointer;
    logic [8:0]  stored;
    logic [8:0]  stored_next;
    logic [8:0]  level_next;
    logic        read_slot_next;
    logic [31:0] memory_data;

    logic [1:0]  head_count;
    logic [1:0]  head_count_next;
    logic [31:0] head_entry [2];
    logic        head_insert;
    logic [31:0] head_insert_data;
    logic [1:0]  head_room;

    // Each SRAM read owns its cycle, and desc_ready is low in it, so a read
    // and a write never meet on the single port.
    assign push = desc_valid && desc_ready;

    // Skip the SRAM while it is empty, so that a lone descriptor reaches the
    // head in one cycle.
    assign bypass       = (stored == 9'd0) && (read_pipe == 2'b00) && (head_count != 2'd2);
    assign memory_write = push && !bypass;

    sram_sp_256x32 u_desc_mem (
        .clk    (clk),
        .rst_n  (rst_n),
        .enable (memory_write || read_slot),
        .write  (!read_slot),
        .addr   (read_slot ? read_pointer : write_pointer),
        .wdata  (desc_data),
        .rdata  (memory_data)
    );

    // insert into the head
    assign head_insert      = read_pipe[1] || (push && bypass);
    assign head_insert_data = read_pipe[1] ? memory_data : desc_data;
    assign head_count_next  = head_count + {1'b0, head_insert} - {1'b0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            head_count    <= '0;
            head_entry[0] <= '0;
            head_entry[1] <= '0;
        end else begin
            head_count <= head_count_next;
            if (pop) begin
                head_entry[0] <= head_entry[1];
            end
            if (head_insert && (head_count - {1'b0, pop} == 2'd0)) begin
                head_entry[0] <= head_insert_data;
            end
            if (head_insert && (head_count - {1'b0, pop} == 2'd1)) begin
                head_entry[1] <= head_insert_data;
            end
        end
    end

    assign head_valid = head_count != 2'd0;
    assign head_data  = head_entry[0];

    // schedule the next SRAM read
    assign stored_next    = stored + {8'd0, memory_write} - {8'd0, read_slot};
    assign head_room      = 2'd2 - head_count_next;
    assign read_slot_next = (stored_next != 9'd0)
                         && ({1'b0, read_slot} + {1'b0, read_pipe[0]} < head_room);
    assign level_next     = level + {8'd0, push} - {8'd0, pop};

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= '0;
            read_pointer  <= '0;
            stored        <= '0;
            level         <= '0;
            read_slot     <= 1'b0;
            read_pipe     <= '0;
            desc_ready    <= 1'b0;
        end else begin
            if (memory_write) begin
                write_pointer <= write_pointer + 8'd1;
            end
            if (read_slot) begin
                read_pointer <= read_pointer + 8'd1;
            end
            stored     <= stored_next;
            level      <= level_next;
            read_slot  <= read_slot_next;
            read_pipe  <= {read_pipe[0], read_slot};
            desc_ready <= enable && (level_next != CAPACITY) && !read_slot_next;
        end
    end

    // check queue rules
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
        end else begin
            assert (!(pop && !head_valid))
            else $error("desc_queue: pop from an empty head");
            assert (!(head_insert && head_count == 2'd2 && !pop))
            else $error("desc_queue: head overflow");
            assert (!(read_slot && stored == 9'd0))
            else $error("desc_queue: read of an empty SRAM");
        end
    end

endmodule
