// Request and acknowledge crossing that loads the core's shadow registers from the ring.
module mud_config_sync (
    // RING SIDE
    input  logic             ring_clk,
    input  logic             ring_rst_n,
    input  logic             ring_gated_clk,
    input  logic [15:0][3:0] master_codes,
    input  logic             master_block_rows,
    input  logic [7:0]       master_threshold,
    input  logic [7:0]       master_llr_scale,
    input  logic [6:0]       master_llr_clip,
    input  logic             apply_pending,
    output logic             copy_arming,
    output logic             copy_strobe,
    output logic [5:0][7:0]  status_snapshot,

    // CORE SIDE
    input  logic             clk,
    input  logic             rst_n,
    input  logic [5:0][7:0]  status,
    output logic             shadow_loaded,
    output logic [15:0][3:0] shadow_codes,
    output logic             shadow_block_rows,
    output logic [7:0]       shadow_threshold,
    output logic [7:0]       shadow_llr_scale,
    output logic [6:0]       shadow_llr_clip
);

    logic request;
    logic acknowledge;

    // RING HANDSHAKE
    logic request_ring;
    logic copy_armed;

    mud_sync #(
        .RESET_VALUE (1'b0)
    ) u_request_sync (
        .clk      (ring_clk),
        .rst_n    (ring_rst_n),
        .data_in  (request),
        .data_out (request_ring)
    );

    assign copy_arming = request_ring && !acknowledge && !copy_armed;
    assign copy_strobe = copy_armed;

    always_ff @(posedge ring_clk or negedge ring_rst_n) begin
        if (!ring_rst_n) begin
            copy_armed <= 1'b0;
            acknowledge <= 1'b0;
        end else begin
            copy_armed <= copy_arming;
            if (copy_armed) begin
                acknowledge <= 1'b1;
            end else if (!request_ring) begin
                acknowledge <= 1'b0;
            end
        end
    end

    // HELD REGISTERS
    // No reset, so that a ring reset never changes data that the core may be loading.
    logic [15:0][3:0] held_codes;
    logic             held_block_rows;
    logic [7:0]       held_threshold;
    logic [7:0]       held_llr_scale;
    logic [6:0]       held_llr_clip;
    logic             held_apply;

    always_ff @(posedge ring_gated_clk) begin
        if (copy_armed) begin
            held_codes <= master_codes;
            held_block_rows <= master_block_rows;
            held_threshold <= master_threshold;
            held_llr_scale <= master_llr_scale;
            held_llr_clip <= master_llr_clip;
            held_apply <= apply_pending;
        end
    end

    // CORE HANDSHAKE
    logic acknowledge_core;
    logic pending_core;
    logic load;

    mud_sync #(
        .RESET_VALUE (1'b0)
    ) u_acknowledge_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (acknowledge),
        .data_out (acknowledge_core)
    );

    mud_sync #(
        .RESET_VALUE (1'b0)
    ) u_pending_sync (
        .clk      (clk),
        .rst_n    (rst_n),
        .data_in  (apply_pending),
        .data_out (pending_core)
    );

    assign load = request && acknowledge_core;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            request <= 1'b0;
            shadow_loaded <= 1'b0;
        end else begin
            if (!request && !acknowledge_core && (!shadow_loaded || pending_core)) begin
                request <= 1'b1;
            end else if (load) begin
                request <= 1'b0;
                shadow_loaded <= 1'b1;
            end
        end
    end

    // SNAPSHOT AND SHADOW
    // The snapshot follows the counters only while no request is up and the core is out of reset. A core reset
    // clears the request while the ring may still be copying, so the snapshot holds until the reset is released.
    always_ff @(posedge clk) begin
        if (!request && rst_n) begin
            status_snapshot <= status;
        end
        if (load && (!shadow_loaded || held_apply)) begin
            shadow_codes <= held_codes;
            shadow_block_rows <= held_block_rows;
            shadow_threshold <= held_threshold;
            shadow_llr_scale <= held_llr_scale;
            shadow_llr_clip <= held_llr_clip;
        end
    end

endmodule
