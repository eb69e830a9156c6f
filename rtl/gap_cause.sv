// Gap cause register at 0x030 and the crossings of its causes into the APB domain.
module gap_cause (
    input  logic        apb_clock,
    input  logic        apb_reset_n,
    input  logic        core_gclock,
    input  logic        core_reset_n,
    input  logic        core_rst_n,          // port level
    input  logic        afe_rst_n,           // port level

    // APB
    input  logic        apb_psel,
    input  logic [11:2] apb_paddr,
    input  logic        apb_pwrite,
    input  logic [5:0]  apb_pwdata,
    input  logic [3:0]  apb_pstrb,
    input  logic        apb_pready,          // the bank's
    input  logic        run,
    input  logic [5:0]  bank_prdata,
    input  logic        bank_pslverr,
    output logic [5:0]  prdata,
    output logic        pslverr,

    // CORE TAPS
    input  logic        gap_active,
    input  logic        overflow_seen,
    input  logic        framing_error,
    input  logic        afe_clock_present,
    input  logic        afe_alive_seen
);

    // CORE EVENTS
    logic       present_last;
    logic [2:0] core_event;   // FRAMING, OVERFLOW, CLOCK_LOST
    logic [2:0] request;
    logic [2:0] pending;
    logic [2:0] raise;
    logic [2:0] ack_seen;

    assign core_event[0] = present_last & ~afe_clock_present & afe_alive_seen;
    assign core_event[1] = overflow_seen & ~gap_active;
    assign core_event[2] = framing_error & ~gap_active;

    // CORE REQUESTS
    // An event while a request waits for its acknowledge joins it. One that comes after the
    // acknowledge is held in pending and sent once the handshake has returned to idle.
    assign raise = (core_event | pending) & ~request & ~ack_seen;

    always_ff @(posedge core_gclock or negedge core_reset_n) begin
        if (!core_reset_n) begin
            present_last <= 1'b0;
            request <= 3'd0;
            pending <= 3'd0;
        end else begin
            present_last <= afe_clock_present;
            request <= raise | (request & ~ack_seen);
            pending <= (pending | (core_event & ack_seen)) & ~raise;
        end
    end

    // REQUEST CROSSINGS
    logic [2:0] request_seen;
    logic [2:0] ack;

    for (genvar i = 0; i < 3; i++) begin : g_crossing
        bit_sync u_request_sync (
            .clock   (apb_clock),
            .reset_n (apb_reset_n),
            .data    (request[i]),
            .synced  (request_seen[i])
        );

        bit_sync u_ack_sync (
            .clock   (core_gclock),
            .reset_n (core_reset_n),
            .data    (ack[i]),
            .synced  (ack_seen[i])
        );
    end

    // RESET PORTS
    // The port levels go straight into the first stage, which resets to 1 (not in reset).
    logic       core_released;
    logic       afe_released;
    logic [1:0] reset_asserted;   // AFE, core
    logic [1:0] reset_last;

    bit_sync #(
        .RESET_VALUE (1'b1)
    ) u_core_reset_sync (
        .clock   (apb_clock),
        .reset_n (apb_reset_n),
        .data    (core_rst_n),
        .synced  (core_released)
    );

    bit_sync #(
        .RESET_VALUE (1'b1)
    ) u_afe_reset_sync (
        .clock   (apb_clock),
        .reset_n (apb_reset_n),
        .data    (afe_rst_n),
        .synced  (afe_released)
    );

    assign reset_asserted = ~{afe_released, core_released};

    // ADDRESS DECODE
    // The bank answers 0x030 as unmapped, in one cycle from idle, so the transfer is taken here
    // in the same setup cycle and its PSLVERR and read data are replaced below.
    logic       take;
    logic       strobe_error;
    logic [5:0] clear;
    logic [5:0] set;
    logic       run_last;

    assign take = apb_psel & ~apb_pready & (apb_paddr == 10'd12);
    assign strobe_error = apb_pwrite & (apb_pstrb != 4'b1111);
    assign clear = (take & apb_pwrite & (apb_pstrb == 4'b1111)) ? apb_pwdata : 6'd0;

    assign set[2:0] = request_seen & ~ack;
    assign set[3] = run_last & ~run;
    assign set[5:4] = reset_asserted & ~reset_last;

    // REGISTER AND RESPONSE
    logic [5:0] cause;
    logic       own_response;
    logic       own_error;
    logic [5:0] own_rdata;

    // A set wins over a clear of the same bit, so no cause is lost.
    always_ff @(posedge apb_clock or negedge apb_reset_n) begin
        if (!apb_reset_n) begin
            cause <= 6'd0;
            ack <= 3'd0;
            run_last <= 1'b0;
            reset_last <= 2'd0;
            own_response <= 1'b0;
            own_error <= 1'b0;
            own_rdata <= 6'd0;
        end else begin
            cause <= (cause & ~clear) | set;
            ack <= request_seen;
            run_last <= run;
            reset_last <= reset_asserted;
            own_response <= take;
            own_error <= take & strobe_error;
            own_rdata <= (take & ~apb_pwrite) ? cause : 6'd0;
        end
    end

    // READ DATA AND ERROR MERGE
    assign pslverr = own_response ? own_error : bank_pslverr;
    assign prdata = bank_prdata | own_rdata;

endmodule
