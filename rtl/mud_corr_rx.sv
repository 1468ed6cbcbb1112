// Correlation stream receiver that fills the two system-matrix buffers in turn.
module mud_corr_rx (
    input  logic              clk,
    input  logic              rst_n,
    input  logic              port_rst_n,

    // STREAM
    input  logic              corr_valid,
    input  logic [47:0]       corr_data,
    input  logic              corr_last,
    input  logic [3:0]        corr_carrier,
    input  logic [7:0]        corr_slot,
    output logic              corr_ready,

    // SHADOW
    input  logic              shadow_loaded,
    input  logic [15:0][3:0]  shadow_codes,
    input  logic              shadow_block_rows,
    input  logic [7:0]        shadow_threshold,
    input  logic [7:0]        shadow_llr_scale,
    input  logic [6:0]        shadow_llr_clip,

    // BUFFER WRITE
    output logic              write_enable,
    output logic              write_buffer,
    output logic [8:0]        write_address,
    output logic [23:0]       write_data,

    // BUFFER CONTENTS
    output logic [1:0]        buffer_valid,     // slot held or being received
    output logic [1:0][3:0]   buffer_carrier,
    output logic [1:0][7:0]   buffer_slot,
    output logic [1:0][3:0]   buffer_codes_m1,

    // OLDEST SLOT
    output logic              slot_valid,
    output logic              slot_buffer,
    output logic [3:0]        slot_carrier,
    output logic [7:0]        slot_number,
    output logic [3:0]        slot_codes_m1,
    output logic              slot_block_rows,
    output logic [7:0]        slot_threshold,
    output logic [7:0]        slot_llr_scale,
    output logic [6:0]        slot_llr_clip,
    input  logic              slot_release,

    output logic              error_event
);

    // PIN REGISTERS
    logic        beat_offered;
    logic        ready_seen;
    logic [47:0] beat_data;
    logic        beat_last;
    logic [3:0]  beat_carrier;
    logic [7:0]  beat_slot;
    logic        beat;

    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            beat_offered <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            beat_offered <= corr_valid;
            ready_seen <= corr_ready;
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= corr_data;
        beat_last <= corr_last;
        beat_carrier <= corr_carrier;
        beat_slot <= corr_slot;
    end

    assign beat = beat_offered && ready_seen;

    // STATE
    logic              write_pointer;
    logic              read_pointer;
    logic [1:0]        full;
    logic              receiving;
    logic              discarding;
    logic              phase;           // 0 for R0, 1 for R1
    logic [3:0]        row;
    logic [3:0]        column;
    logic              upper_pending;
    logic [23:0]       upper_data;
    logic              upper_last;
    logic [1:0]        descriptor_block_rows;
    logic [1:0][7:0]   descriptor_threshold;
    logic [1:0][7:0]   descriptor_llr_scale;
    logic [1:0][6:0]   descriptor_llr_clip;

    // VALUE CHECKS
    logic [3:0] codes_m1;
    logic       tag_changed;
    logic       lower_valid;
    logic       value_valid;
    logic       value_last;
    logic       at_end;
    logic       slot_complete;
    logic       missing_last;
    logic       early_last;
    logic       tag_error;
    logic       slot_error;

    assign codes_m1 = receiving ? buffer_codes_m1[write_pointer] : shadow_codes[beat_carrier];
    assign tag_changed = receiving && (beat_carrier != buffer_carrier[write_pointer] || beat_slot != buffer_slot[write_pointer]);
    assign lower_valid = beat && !discarding && !tag_changed;
    assign value_valid = lower_valid || upper_pending;
    assign value_last = upper_pending ? upper_last : beat_last;
    assign at_end = phase && row == codes_m1 && column == codes_m1;
    assign slot_complete = value_valid && at_end && value_last;
    assign missing_last = value_valid && at_end && !value_last;
    assign early_last = upper_pending && !at_end && upper_last;
    assign tag_error = beat && !discarding && tag_changed;
    assign slot_error = tag_error || missing_last || early_last;

    // NEXT ADDRESS
    logic       next_phase;
    logic [3:0] next_row;
    logic [3:0] next_column;

    always_comb begin
        next_phase = phase;
        next_row = row;
        next_column = column + 4'd1;
        if (column == codes_m1) begin
            if (!phase && row == codes_m1) begin
                next_phase = 1'b1;
                next_row = 4'd0;
                next_column = 4'd0;
            end else begin
                next_row = row + 4'd1;
                next_column = phase ? 4'd0 : row + 4'd1;
            end
        end
    end

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer <= 1'b0;
            read_pointer <= 1'b0;
            full <= 2'b00;
            receiving <= 1'b0;
            discarding <= 1'b0;
            phase <= 1'b0;
            row <= 4'd0;
            column <= 4'd0;
            upper_pending <= 1'b0;
            write_enable <= 1'b0;
            error_event <= 1'b0;
        end else begin
            write_enable <= value_valid;
            error_event <= slot_error;
            upper_pending <= lower_valid && !at_end;

            if (beat && discarding) begin
                discarding <= !beat_last;
            end else if (tag_error) begin
                discarding <= !beat_last;
            end else if (missing_last) begin
                discarding <= 1'b1;
            end

            if (slot_complete || slot_error) begin
                receiving <= 1'b0;
                phase <= 1'b0;
                row <= 4'd0;
                column <= 4'd0;
            end else if (value_valid) begin
                receiving <= 1'b1;
                phase <= next_phase;
                row <= next_row;
                column <= next_column;
            end

            if (slot_complete) begin
                full[write_pointer] <= 1'b1;
                write_pointer <= !write_pointer;
            end
            if (slot_release) begin
                full[read_pointer] <= 1'b0;
                read_pointer <= !read_pointer;
            end
        end
    end

    // DATA
    always_ff @(posedge clk) begin
        write_buffer <= write_pointer;
        write_address <= {phase, row, column};
        write_data <= upper_pending ? upper_data : beat_data[23:0];
        if (beat) begin
            upper_data <= beat_data[47:24];
            upper_last <= beat_last;
        end

        // Settings are taken from the shadow at the first beat and stay with the slot.
        if (lower_valid && !receiving) begin
            buffer_carrier[write_pointer] <= beat_carrier;
            buffer_slot[write_pointer] <= beat_slot;
            buffer_codes_m1[write_pointer] <= shadow_codes[beat_carrier];
            descriptor_block_rows[write_pointer] <= shadow_block_rows;
            descriptor_threshold[write_pointer] <= shadow_threshold;
            descriptor_llr_scale[write_pointer] <= shadow_llr_scale;
            descriptor_llr_clip[write_pointer] <= shadow_llr_clip;
        end
    end

    // READY
    // The port takes a beat at most every second cycle and stays closed while a beat with the last flag is
    // still in the pipeline, because that beat may fill the buffer that the next beat would need.
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            corr_ready <= 1'b0;
        end else begin
            corr_ready <= shadow_loaded
                && !corr_ready
                && !full[write_pointer]
                && !(beat && beat_last)
                && !(upper_pending && upper_last);
        end
    end

    // OUTPUTS
    assign buffer_valid[0] = full[0] || (receiving && !write_pointer);
    assign buffer_valid[1] = full[1] || (receiving && write_pointer);
    assign slot_valid = full[read_pointer];
    assign slot_buffer = read_pointer;
    assign slot_carrier = buffer_carrier[read_pointer];
    assign slot_number = buffer_slot[read_pointer];
    assign slot_codes_m1 = buffer_codes_m1[read_pointer];
    assign slot_block_rows = descriptor_block_rows[read_pointer];
    assign slot_threshold = descriptor_threshold[read_pointer];
    assign slot_llr_scale = descriptor_llr_scale[read_pointer];
    assign slot_llr_clip = descriptor_llr_clip[read_pointer];

endmodule
