// Eight-word asynchronous FIFO with Gray pointers, cleared only by the flush handshake.
module sample_fifo #(
    parameter int WIDTH = 16
) (
    // WRITE SIDE
    input  logic             write_clock,
    input  logic             write_reset_n,
    input  logic             write_clear,    // hold the write pointer and the read pointer copy at zero
    input  logic             write_enable,
    input  logic [WIDTH-1:0] write_data,
    output logic             write_room,     // a word is free after this cycle's write

    // READ SIDE
    input  logic             read_clock,
    input  logic             read_reset_n,
    input  logic             read_clear,     // hold the read pointer and the write pointer copy at zero
    input  logic             read_enable,
    output logic [WIDTH-1:0] read_data,
    output logic             read_empty
);

    localparam int DEPTH = 8;

    logic [WIDTH-1:0] words [DEPTH];

    logic [3:0] write_binary;
    logic [2:0] write_gray;        // the top Gray bit is the top binary bit
    logic [3:0] write_gray_pointer;
    logic [3:0] write_binary_next;
    logic [3:0] read_copy_synced;
    logic [3:0] read_copy;
    logic [3:0] read_copy_binary;
    logic [3:0] write_fill;

    logic [3:0] read_binary;
    logic [2:0] read_gray;         // the top Gray bit is the top binary bit
    logic [3:0] read_gray_pointer;
    logic [3:0] read_binary_step;
    logic [2:0] read_gray_step;
    logic [3:0] write_copy_synced;
    logic [3:0] write_copy;

    // POINTER CROSSINGS
    // Pointers move by one Gray step at a time, so each bit is synchronized on its own. Every
    // bit comes straight from a register.
    assign write_gray_pointer = {write_binary[3], write_gray};
    assign read_gray_pointer = {read_binary[3], read_gray};

    for (genvar b = 0; b < 4; b++) begin : g_pointer_sync
        bit_sync u_read_sync (
            .clock   (write_clock),
            .reset_n (write_reset_n),
            .data    (read_gray_pointer[b]),
            .synced  (read_copy_synced[b])
        );

        bit_sync u_write_sync (
            .clock   (read_clock),
            .reset_n (read_reset_n),
            .data    (write_gray_pointer[b]),
            .synced  (write_copy_synced[b])
        );
    end

    // WRITE POINTER
    // Pointers and words have no reset. A reset of one side alone must not move a
    // pointer that the other side samples, so only the flush clears them.
    assign write_binary_next = write_binary + {3'd0, write_enable};

    always_ff @(posedge write_clock) begin
        if (write_clear) begin
            write_binary <= 4'd0;
            write_gray <= 3'd0;
            read_copy <= 4'd0;
        end else begin
            write_binary <= write_binary_next;
            write_gray <= write_binary_next[2:0] ^ write_binary_next[3:1];
            read_copy <= read_copy_synced;
        end
    end

    always_ff @(posedge write_clock) begin
        if (write_enable) begin
            words[write_binary[2:0]] <= write_data;
        end
    end

    // The copy lags the true read pointer, so the fill count errs on the full side.
    assign read_copy_binary = {
        read_copy[3],
        ^read_copy[3:2],
        ^read_copy[3:1],
        ^read_copy[3:0]
    };
    assign write_fill = write_binary_next - read_copy_binary;
    assign write_room = write_clear | (write_fill != 4'd8);

    // READ POINTER
    // The next pointer is formed ahead of the read enable, which arrives late in the cycle.
    assign read_binary_step = read_binary + 4'd1;
    assign read_gray_step = read_binary_step[2:0] ^ read_binary_step[3:1];

    always_ff @(posedge read_clock) begin
        if (read_clear) begin
            read_binary <= 4'd0;
            read_gray <= 3'd0;
            write_copy <= 4'd0;
        end else begin
            if (read_enable) begin
                read_binary <= read_binary_step;
                read_gray <= read_gray_step;
            end
            write_copy <= write_copy_synced;
        end
    end

    assign read_empty = read_gray_pointer == write_copy;
    assign read_data = words[read_binary[2:0]];

endmodule
