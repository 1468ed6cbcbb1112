// Matched-filter stream receiver that fills the two field buffers in arrival order.
module mud_mf_rx #(
    parameter int CANDIDATES = 3
) (
    input  logic                         clk,
    input  logic                         rst_n,
    input  logic                         port_rst_n,

    // STREAM
    input  logic                         mf_valid,
    input  logic [47:0]                  mf_data,
    input  logic                         mf_last,
    input  logic [3:0]                   mf_carrier,
    input  logic [7:0]                   mf_slot,
    input  logic                         mf_field,
    output logic                         mf_ready,

    // SHADOW
    input  logic                         shadow_loaded,
    input  logic [15:0][3:0]             shadow_codes,

    // KNOWN CARRIER-SLOTS
    input  logic [CANDIDATES-1:0]        candidate_valid,
    input  logic [CANDIDATES-1:0][3:0]   candidate_carrier,
    input  logic [CANDIDATES-1:0][7:0]   candidate_slot,
    input  logic [CANDIDATES-1:0][3:0]   candidate_codes_m1,

    // BUFFER WRITE
    output logic                         write_enable,
    output logic                         write_buffer,
    output logic [8:0]                   write_address,
    output logic [23:0]                  write_data,

    // OLDEST FIELD
    output logic                         field_valid,
    output logic                         field_buffer,
    output logic [3:0]                   field_carrier,
    output logic [7:0]                   field_slot,
    output logic                         field_index,
    output logic [3:0]                   field_codes_m1,
    output logic                         field_count_ok,
    input  logic                         field_take,
    input  logic                         field_drop,

    // FIELD BEHIND IT
    output logic                         next_valid,
    output logic [7:0]                   next_slot,
    input  logic                         next_drop,

    input  logic [1:0]                   buffer_release,

    output logic                         error_event
);

    // PIN REGISTERS
    logic        beat_offered;
    logic        ready_seen;
    logic [47:0] beat_data;
    logic        beat_last;
    logic [3:0]  beat_carrier;
    logic [7:0]  beat_slot;
    logic        beat_field;
    logic        beat;

    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            beat_offered <= 1'b0;
            ready_seen <= 1'b0;
        end else begin
            beat_offered <= mf_valid;
            ready_seen <= mf_ready;
        end
    end

    always_ff @(posedge clk) begin
        beat_data <= mf_data;
        beat_last <= mf_last;
        beat_carrier <= mf_carrier;
        beat_slot <= mf_slot;
        beat_field <= mf_field;
    end

    assign beat = beat_offered && ready_seen;

    // STATE
    logic            claimed;
    logic            fill_buffer;
    logic [1:0]      full;
    logic [1:0]      waiting;
    logic            older;
    logic            receiving;
    logic            discarding;
    logic            overrun;
    logic [4:0]      block;
    logic [3:0]      code;
    logic [7:0]      beats;
    logic            upper_pending;
    logic [23:0]     upper_data;
    logic            upper_last;
    logic [1:0][3:0] descriptor_carrier;
    logic [1:0][7:0] descriptor_slot;
    logic [1:0]      descriptor_field;
    logic [1:0][3:0] descriptor_codes_m1;
    logic [1:0]      descriptor_count_ok;

    // CODE COUNT LOOKUP
    // A field takes K from its own carrier-slot when that slot is known, so an apply between the correlation
    // blocks and the fields of a slot does not change the field layout. Otherwise the shadow gives K.
    logic [3:0] lookup_codes_m1;

    always_comb begin
        lookup_codes_m1 = shadow_codes[beat_carrier];
        for (int c = CANDIDATES - 1; c >= 0; c--) begin
            if (candidate_valid[c] && candidate_carrier[c] == beat_carrier && candidate_slot[c] == beat_slot) begin
                lookup_codes_m1 = candidate_codes_m1[c];
            end
        end
    end

    // VALUE CHECKS
    logic [3:0] codes_m1;
    logic       tag_changed;
    logic       too_long;
    logic       lower_valid;
    logic       value_valid;
    logic       at_end;
    logic       field_error;
    logic       field_complete;

    assign codes_m1 = receiving ? descriptor_codes_m1[fill_buffer] : lookup_codes_m1;
    assign tag_changed = receiving
        && (beat_carrier != descriptor_carrier[fill_buffer]
            || beat_slot != descriptor_slot[fill_buffer]
            || beat_field != descriptor_field[fill_buffer]);
    assign too_long = receiving && beats == 8'd175 && !beat_last;
    assign lower_valid = beat && !discarding && !tag_changed && !too_long;
    assign value_valid = lower_valid || upper_pending;
    assign at_end = block == 5'd21 && code == codes_m1;
    assign field_error = beat && !discarding && (tag_changed || too_long);
    assign field_complete = upper_pending && upper_last;

    // CONTROL
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            claimed <= 1'b0;
            fill_buffer <= 1'b0;
            full <= 2'b00;
            waiting <= 2'b00;
            older <= 1'b0;
            receiving <= 1'b0;
            discarding <= 1'b0;
            overrun <= 1'b0;
            block <= 5'd0;
            code <= 4'd0;
            beats <= 8'd0;
            upper_pending <= 1'b0;
            write_enable <= 1'b0;
            error_event <= 1'b0;
        end else begin
            write_enable <= value_valid && !overrun;
            error_event <= field_error;
            upper_pending <= lower_valid;

            if (beat && discarding) begin
                discarding <= !beat_last;
            end else if (field_error) begin
                discarding <= !beat_last;
            end

            if (field_complete || field_error) begin
                receiving <= 1'b0;
                overrun <= 1'b0;
                block <= 5'd0;
                code <= 4'd0;
                beats <= 8'd0;
            end else begin
                if (lower_valid) begin
                    receiving <= 1'b1;
                    beats <= beats + 8'd1;
                end
                if (value_valid && !overrun) begin
                    if (at_end) begin
                        overrun <= 1'b1;
                    end else if (code == codes_m1) begin
                        block <= block + 5'd1;
                        code <= 4'd0;
                    end else begin
                        code <= code + 4'd1;
                    end
                end
            end

            // BUFFER OWNERSHIP
            if (field_complete) begin
                claimed <= 1'b0;
                older <= waiting[!fill_buffer] ? !fill_buffer : fill_buffer;
            end else if (!claimed && !(full[0] && full[1])) begin
                claimed <= 1'b1;
                fill_buffer <= full[0];
            end

            for (int b = 0; b < 2; b++) begin
                if (field_complete && fill_buffer == b[0]) begin
                    full[b] <= 1'b1;
                    waiting[b] <= 1'b1;
                end else begin
                    if (((field_take || field_drop) && field_buffer == b[0]) || (next_drop && field_buffer != b[0])) begin
                        waiting[b] <= 1'b0;
                    end
                    if ((field_drop && field_buffer == b[0]) || (next_drop && field_buffer != b[0]) || buffer_release[b]) begin
                        full[b] <= 1'b0;
                    end
                end
            end
        end
    end

    // DATA
    always_ff @(posedge clk) begin
        write_buffer <= fill_buffer;
        write_address <= {block, code};
        write_data <= upper_pending ? upper_data : beat_data[23:0];
        if (beat) begin
            upper_data <= beat_data[47:24];
            upper_last <= beat_last;
        end

        if (lower_valid && !receiving) begin
            descriptor_carrier[fill_buffer] <= beat_carrier;
            descriptor_slot[fill_buffer] <= beat_slot;
            descriptor_field[fill_buffer] <= beat_field;
            descriptor_codes_m1[fill_buffer] <= lookup_codes_m1;
        end
        if (field_complete) begin
            descriptor_count_ok[fill_buffer] <= at_end && !overrun;
        end
    end

    // READY
    // One beat at most every second cycle, and closed while a beat with the last flag is still in the pipeline.
    always_ff @(posedge clk or negedge port_rst_n) begin
        if (!port_rst_n) begin
            mf_ready <= 1'b0;
        end else begin
            mf_ready <= shadow_loaded
                && !mf_ready
                && claimed
                && !(beat && beat_last)
                && !(upper_pending && upper_last);
        end
    end

    // OUTPUTS
    assign field_valid = |waiting;
    assign field_buffer = &waiting ? older : waiting[1];
    assign field_carrier = descriptor_carrier[field_buffer];
    assign field_slot = descriptor_slot[field_buffer];
    assign field_index = descriptor_field[field_buffer];
    assign field_codes_m1 = descriptor_codes_m1[field_buffer];
    assign field_count_ok = descriptor_count_ok[field_buffer];
    assign next_valid = &waiting;
    assign next_slot = descriptor_slot[!field_buffer];

endmodule
