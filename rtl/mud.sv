// Joint-detection multiuser detector for the TD-SCDMA uplink.
module mud #(
    parameter int LANES = 4
) (
    // CLOCKS AND RESETS
    input  logic        clk,
    input  logic        rst_n,
    input  logic        ring_clk,
    input  logic        ring_rst_n,

    // CORRELATION STREAM
    input  logic        corr_valid,
    input  logic [47:0] corr_data,
    input  logic        corr_last,
    input  logic [3:0]  corr_carrier,
    input  logic [7:0]  corr_slot,
    output logic        corr_ready,

    // MATCHED-FILTER STREAM
    input  logic        mf_valid,
    input  logic [47:0] mf_data,
    input  logic        mf_last,
    input  logic [3:0]  mf_carrier,
    input  logic [7:0]  mf_slot,
    input  logic        mf_field,
    output logic        mf_ready,

    // SOFT BITS
    output logic        soft_valid,
    output logic [63:0] soft_data,
    output logic        soft_last,
    output logic [3:0]  soft_carrier,
    output logic        soft_field,
    input  logic        soft_ready,

    // CONFIGURATION RING
    input  logic [7:0]  ring_in_data,
    input  logic        ring_in_frame,
    output logic [7:0]  ring_out_data,
    output logic        ring_out_frame,

    // TEST
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [8:0]  scan_in,
    output logic [8:0]  scan_out
);

    // RESETS
    logic core_port_rst_n;
    logic core_rst_n;
    logic ring_logic_rst_n;

    mud_reset_sync u_core_reset (
        .clk         (clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .port_rst_n  (core_port_rst_n),
        .logic_rst_n (core_rst_n)
    );

    mud_reset_sync u_ring_reset (
        .clk         (ring_clk),
        .rst_n       (ring_rst_n),
        .test_mode   (test_mode),
        .port_rst_n  (),
        .logic_rst_n (ring_logic_rst_n)
    );

    // CONFIGURATION RING
    logic [15:0][3:0] master_codes;
    logic             master_block_rows;
    logic [7:0]       master_threshold;
    logic [7:0]       master_llr_scale;
    logic [6:0]       master_llr_clip;
    logic             apply_pending;
    logic             copy_arming;
    logic             copy_strobe;
    logic [5:0][7:0]  status_snapshot;
    logic             ring_gated_clk;

    mud_ring_node u_ring_node (
        .ring_clk        (ring_clk),
        .rst_n           (ring_logic_rst_n),
        .scan_en         (scan_en),
        .ring_in_data    (ring_in_data),
        .ring_in_frame   (ring_in_frame),
        .ring_out_data   (ring_out_data),
        .ring_out_frame  (ring_out_frame),
        .codes           (master_codes),
        .block_rows      (master_block_rows),
        .threshold       (master_threshold),
        .llr_scale       (master_llr_scale),
        .llr_clip        (master_llr_clip),
        .apply_pending   (apply_pending),
        .copy_arming     (copy_arming),
        .copy_strobe     (copy_strobe),
        .status_snapshot (status_snapshot),
        .gated_clk       (ring_gated_clk)
    );

    // SHADOW
    logic [5:0][7:0]  status;
    logic             shadow_loaded;
    logic [15:0][3:0] shadow_codes;
    logic             shadow_block_rows;
    logic [7:0]       shadow_threshold;
    logic [7:0]       shadow_llr_scale;
    logic [6:0]       shadow_llr_clip;

    mud_config_sync u_config_sync (
        .ring_clk          (ring_clk),
        .ring_rst_n        (ring_logic_rst_n),
        .ring_gated_clk    (ring_gated_clk),
        .master_codes      (master_codes),
        .master_block_rows (master_block_rows),
        .master_threshold  (master_threshold),
        .master_llr_scale  (master_llr_scale),
        .master_llr_clip   (master_llr_clip),
        .apply_pending     (apply_pending),
        .copy_arming       (copy_arming),
        .copy_strobe       (copy_strobe),
        .status_snapshot   (status_snapshot),
        .clk               (clk),
        .rst_n             (core_rst_n),
        .status            (status),
        .shadow_loaded     (shadow_loaded),
        .shadow_codes      (shadow_codes),
        .shadow_block_rows (shadow_block_rows),
        .shadow_threshold  (shadow_threshold),
        .shadow_llr_scale  (shadow_llr_scale),
        .shadow_llr_clip   (shadow_llr_clip)
    );

    // CORRELATION RECEIVER
    logic             corr_write_enable;
    logic             corr_write_buffer;
    logic [8:0]       corr_write_address;
    logic [23:0]      corr_write_data;
    logic [1:0]       corr_buffer_valid;
    logic [1:0][3:0]  corr_buffer_carrier;
    logic [1:0][7:0]  corr_buffer_slot;
    logic [1:0][3:0]  corr_buffer_codes_m1;
    logic             slot_valid;
    logic             slot_buffer;
    logic [3:0]       slot_carrier;
    logic [7:0]       slot_number;
    logic [3:0]       slot_codes_m1;
    logic             slot_block_rows;
    logic [7:0]       slot_threshold;
    logic [7:0]       slot_llr_scale;
    logic [6:0]       slot_llr_clip;
    logic             slot_release;
    logic             corr_error_event;

    mud_corr_rx u_corr_rx (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .port_rst_n        (core_port_rst_n),
        .corr_valid        (corr_valid),
        .corr_data         (corr_data),
        .corr_last         (corr_last),
        .corr_carrier      (corr_carrier),
        .corr_slot         (corr_slot),
        .corr_ready        (corr_ready),
        .shadow_loaded     (shadow_loaded),
        .shadow_codes      (shadow_codes),
        .shadow_block_rows (shadow_block_rows),
        .shadow_threshold  (shadow_threshold),
        .shadow_llr_scale  (shadow_llr_scale),
        .shadow_llr_clip   (shadow_llr_clip),
        .write_enable      (corr_write_enable),
        .write_buffer      (corr_write_buffer),
        .write_address     (corr_write_address),
        .write_data        (corr_write_data),
        .buffer_valid      (corr_buffer_valid),
        .buffer_carrier    (corr_buffer_carrier),
        .buffer_slot       (corr_buffer_slot),
        .buffer_codes_m1   (corr_buffer_codes_m1),
        .slot_valid        (slot_valid),
        .slot_buffer       (slot_buffer),
        .slot_carrier      (slot_carrier),
        .slot_number       (slot_number),
        .slot_codes_m1     (slot_codes_m1),
        .slot_block_rows   (slot_block_rows),
        .slot_threshold    (slot_threshold),
        .slot_llr_scale    (slot_llr_scale),
        .slot_llr_clip     (slot_llr_clip),
        .slot_release      (slot_release),
        .error_event       (corr_error_event)
    );

    // MATCHED-FILTER RECEIVER
    logic             current_valid;
    logic [3:0]       current_carrier;
    logic [7:0]       current_slot;
    logic [3:0]       current_codes_m1;
    logic             mf_write_enable;
    logic             mf_write_buffer;
    logic [8:0]       mf_write_address;
    logic [23:0]      mf_write_data;
    logic             field_valid;
    logic             field_buffer;
    logic [3:0]       field_carrier;
    logic [7:0]       field_slot;
    logic             field_index;
    logic [3:0]       field_codes_m1;
    logic             field_count_ok;
    logic             field_take;
    logic             field_drop;
    logic             next_valid;
    logic [7:0]       next_slot;
    logic             next_drop;
    logic [1:0]       buffer_release;
    logic             mf_error_event;

    mud_mf_rx #(
        .CANDIDATES (3)
    ) u_mf_rx (
        .clk                (clk),
        .rst_n              (core_rst_n),
        .port_rst_n         (core_port_rst_n),
        .mf_valid           (mf_valid),
        .mf_data            (mf_data),
        .mf_last            (mf_last),
        .mf_carrier         (mf_carrier),
        .mf_slot            (mf_slot),
        .mf_field           (mf_field),
        .mf_ready           (mf_ready),
        .shadow_loaded      (shadow_loaded),
        .shadow_codes       (shadow_codes),
        .candidate_valid    ({current_valid, corr_buffer_valid}),
        .candidate_carrier  ({current_carrier, corr_buffer_carrier}),
        .candidate_slot     ({current_slot, corr_buffer_slot}),
        .candidate_codes_m1 ({current_codes_m1, corr_buffer_codes_m1}),
        .write_enable       (mf_write_enable),
        .write_buffer       (mf_write_buffer),
        .write_address      (mf_write_address),
        .write_data         (mf_write_data),
        .field_valid        (field_valid),
        .field_buffer       (field_buffer),
        .field_carrier      (field_carrier),
        .field_slot         (field_slot),
        .field_index        (field_index),
        .field_codes_m1     (field_codes_m1),
        .field_count_ok     (field_count_ok),
        .field_take         (field_take),
        .field_drop         (field_drop),
        .next_valid         (next_valid),
        .next_slot          (next_slot),
        .next_drop          (next_drop),
        .buffer_release     (buffer_release),
        .error_event        (mf_error_event)
    );

    // SEQUENCER
    logic             engine_job_start;
    logic             engine_job_ready;
    logic             engine_job_substitute;
    logic [3:0]       engine_job_codes_m1;
    logic             engine_job_rows3;
    logic [7:0]       engine_job_threshold;
    logic             engine_job_half;
    logic             engine_job_done;
    logic             clamp_event;
    logic             unconverged_event;
    logic             kbest_job_start;
    logic             kbest_job_ready;
    logic [3:0]       kbest_job_codes_m1;
    logic             kbest_job_half;
    logic [3:0]       kbest_job_carrier;
    logic             kbest_job_field;
    logic [7:0]       kbest_job_llr_scale;
    logic [6:0]       kbest_job_llr_clip;
    logic             kbest_job_done;
    logic             substitute_active;
    logic             substitute_buffer;
    logic             detect_active;
    logic             detect_buffer;

    mud_sequencer u_sequencer (
        .clk                   (clk),
        .rst_n                 (core_rst_n),
        .slot_valid            (slot_valid),
        .slot_carrier          (slot_carrier),
        .slot_number           (slot_number),
        .slot_codes_m1         (slot_codes_m1),
        .slot_block_rows       (slot_block_rows),
        .slot_threshold        (slot_threshold),
        .slot_llr_scale        (slot_llr_scale),
        .slot_llr_clip         (slot_llr_clip),
        .slot_release          (slot_release),
        .field_valid           (field_valid),
        .field_buffer          (field_buffer),
        .field_carrier         (field_carrier),
        .field_slot            (field_slot),
        .field_index           (field_index),
        .field_codes_m1        (field_codes_m1),
        .field_count_ok        (field_count_ok),
        .field_take            (field_take),
        .field_drop            (field_drop),
        .next_valid            (next_valid),
        .next_slot             (next_slot),
        .next_drop             (next_drop),
        .buffer_release        (buffer_release),
        .current_valid         (current_valid),
        .current_carrier       (current_carrier),
        .current_slot          (current_slot),
        .current_codes_m1      (current_codes_m1),
        .engine_job_start      (engine_job_start),
        .engine_job_ready      (engine_job_ready),
        .engine_job_substitute (engine_job_substitute),
        .engine_job_codes_m1   (engine_job_codes_m1),
        .engine_job_rows3      (engine_job_rows3),
        .engine_job_threshold  (engine_job_threshold),
        .engine_job_half       (engine_job_half),
        .engine_job_done       (engine_job_done),
        .clamp_event           (clamp_event),
        .unconverged_event     (unconverged_event),
        .kbest_job_start       (kbest_job_start),
        .kbest_job_ready       (kbest_job_ready),
        .kbest_job_codes_m1    (kbest_job_codes_m1),
        .kbest_job_half        (kbest_job_half),
        .kbest_job_carrier     (kbest_job_carrier),
        .kbest_job_field       (kbest_job_field),
        .kbest_job_llr_scale   (kbest_job_llr_scale),
        .kbest_job_llr_clip    (kbest_job_llr_clip),
        .kbest_job_done        (kbest_job_done),
        .substitute_active     (substitute_active),
        .substitute_buffer     (substitute_buffer),
        .detect_active         (detect_active),
        .detect_buffer         (detect_buffer),
        .corr_error_event      (corr_error_event),
        .mf_error_event        (mf_error_event),
        .status                (status)
    );

    // SYSTEM-MATRIX BUFFERS
    // Port 0 belongs to the correlation receiver and port 1 to the engine, which reads the oldest slot.
    logic              engine_sm_read_enable;
    logic [8:0]        engine_sm_read_address;
    logic [23:0]       engine_sm_read_data;
    logic [1:0][23:0]  sm_read_data;

    mud_sram u_sm_buffer0 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .port0_enable     (corr_write_enable && !corr_write_buffer),
        .port0_write      (1'b1),
        .port0_address    (corr_write_address),
        .port0_write_data (corr_write_data),
        .port0_read_data  (),
        .port1_enable     (engine_sm_read_enable && !slot_buffer),
        .port1_address    (engine_sm_read_address),
        .port1_read_data  (sm_read_data[0])
    );

    mud_sram u_sm_buffer1 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .port0_enable     (corr_write_enable && corr_write_buffer),
        .port0_write      (1'b1),
        .port0_address    (corr_write_address),
        .port0_write_data (corr_write_data),
        .port0_read_data  (),
        .port1_enable     (engine_sm_read_enable && slot_buffer),
        .port1_address    (engine_sm_read_address),
        .port1_read_data  (sm_read_data[1])
    );

    assign engine_sm_read_data = sm_read_data[slot_buffer];

    // MATCHED-FILTER BUFFERS
    // A field buffer belongs to the receiver until its last beat, then to the engine while it is substituted
    // and to the K-best while it is detected.
    logic              engine_mf_read_enable;
    logic [8:0]        engine_mf_read_address;
    logic [23:0]       engine_mf_read_data;
    logic              engine_mf_write_enable;
    logic [8:0]        engine_mf_write_address;
    logic [23:0]       engine_mf_write_data;
    logic              kbest_mf_read_enable;
    logic [8:0]        kbest_mf_read_address;
    logic [23:0]       kbest_mf_read_data;
    logic [1:0]        engine_owns;
    logic [1:0]        kbest_owns;
    logic [1:0]        mf_port0_enable;
    logic [1:0][8:0]   mf_port0_address;
    logic [1:0][23:0]  mf_port0_write_data;
    logic [1:0]        mf_port1_enable;
    logic [1:0][8:0]   mf_port1_address;
    logic [1:0][23:0]  mf_read_data;

    always_comb begin
        for (int b = 0; b < 2; b++) begin
            engine_owns[b] = substitute_active && substitute_buffer == b[0];
            kbest_owns[b] = detect_active && detect_buffer == b[0];
            if (engine_owns[b]) begin
                mf_port0_enable[b] = engine_mf_write_enable;
                mf_port0_address[b] = engine_mf_write_address;
                mf_port0_write_data[b] = engine_mf_write_data;
                mf_port1_enable[b] = engine_mf_read_enable;
                mf_port1_address[b] = engine_mf_read_address;
            end else begin
                mf_port0_enable[b] = mf_write_enable && mf_write_buffer == b[0];
                mf_port0_address[b] = mf_write_address;
                mf_port0_write_data[b] = mf_write_data;
                mf_port1_enable[b] = kbest_owns[b] && kbest_mf_read_enable;
                mf_port1_address[b] = kbest_mf_read_address;
            end
        end
    end

    mud_sram u_mf_buffer0 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .port0_enable     (mf_port0_enable[0]),
        .port0_write      (1'b1),
        .port0_address    (mf_port0_address[0]),
        .port0_write_data (mf_port0_write_data[0]),
        .port0_read_data  (),
        .port1_enable     (mf_port1_enable[0]),
        .port1_address    (mf_port1_address[0]),
        .port1_read_data  (mf_read_data[0])
    );

    mud_sram u_mf_buffer1 (
        .clk              (clk),
        .rst_n            (core_rst_n),
        .port0_enable     (mf_port0_enable[1]),
        .port0_write      (1'b1),
        .port0_address    (mf_port0_address[1]),
        .port0_write_data (mf_port0_write_data[1]),
        .port0_read_data  (),
        .port1_enable     (mf_port1_enable[1]),
        .port1_address    (mf_port1_address[1]),
        .port1_read_data  (mf_read_data[1])
    );

    assign engine_mf_read_data = mf_read_data[substitute_buffer];
    assign kbest_mf_read_data = mf_read_data[detect_buffer];

    // FACTOR BANKS
    logic [LANES-1:0]       engine_bank_enable;
    logic [LANES-1:0]       engine_bank_write;
    logic [LANES-1:0][8:0]  engine_bank_address;
    logic [LANES-1:0][23:0] engine_bank_write_data;
    logic [LANES-1:0][23:0] engine_bank_read_data;
    logic [LANES-1:0]       kbest_bank_read_enable;
    logic [LANES-1:0][8:0]  kbest_bank_read_address;
    logic [LANES-1:0][23:0] kbest_bank_read_data;

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_bank
        mud_sram u_factor_bank (
            .clk              (clk),
            .rst_n            (core_rst_n),
            .port0_enable     (engine_bank_enable[lane]),
            .port0_write      (engine_bank_write[lane]),
            .port0_address    (engine_bank_address[lane]),
            .port0_write_data (engine_bank_write_data[lane]),
            .port0_read_data  (engine_bank_read_data[lane]),
            .port1_enable     (kbest_bank_read_enable[lane]),
            .port1_address    (kbest_bank_read_address[lane]),
            .port1_read_data  (kbest_bank_read_data[lane])
        );
    end

    // MAC ARRAY
    mud_engine #(
        .LANES (LANES)
    ) u_engine (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .job_start         (engine_job_start),
        .job_ready         (engine_job_ready),
        .job_substitute    (engine_job_substitute),
        .job_codes_m1      (engine_job_codes_m1),
        .job_rows3         (engine_job_rows3),
        .job_threshold     (engine_job_threshold),
        .job_half          (engine_job_half),
        .job_done          (engine_job_done),
        .clamp_event       (clamp_event),
        .unconverged_event (unconverged_event),
        .sm_read_enable    (engine_sm_read_enable),
        .sm_read_address   (engine_sm_read_address),
        .sm_read_data      (engine_sm_read_data),
        .mf_read_enable    (engine_mf_read_enable),
        .mf_read_address   (engine_mf_read_address),
        .mf_read_data      (engine_mf_read_data),
        .mf_write_enable   (engine_mf_write_enable),
        .mf_write_address  (engine_mf_write_address),
        .mf_write_data     (engine_mf_write_data),
        .bank_enable       (engine_bank_enable),
        .bank_write        (engine_bank_write),
        .bank_address      (engine_bank_address),
        .bank_write_data   (engine_bank_write_data),
        .bank_read_data    (engine_bank_read_data)
    );

    // K-BEST SEARCH AND SOFT OUTPUT
    // The soft port closes on the second reset stage, one edge before the logic behind it is reset.
    mud_kbest #(
        .LANES (LANES)
    ) u_kbest (
        .clk               (clk),
        .rst_n             (core_rst_n),
        .scan_en           (scan_en),
        .job_start         (kbest_job_start),
        .job_ready         (kbest_job_ready),
        .job_codes_m1      (kbest_job_codes_m1),
        .job_half          (kbest_job_half),
        .job_carrier       (kbest_job_carrier),
        .job_field         (kbest_job_field),
        .job_llr_scale     (kbest_job_llr_scale),
        .job_llr_clip      (kbest_job_llr_clip),
        .job_done          (kbest_job_done),
        .mf_read_enable    (kbest_mf_read_enable),
        .mf_read_address   (kbest_mf_read_address),
        .mf_read_data      (kbest_mf_read_data),
        .bank_read_enable  (kbest_bank_read_enable),
        .bank_read_address (kbest_bank_read_address),
        .bank_read_data    (kbest_bank_read_data),
        .soft_enable       (core_port_rst_n),
        .soft_valid        (soft_valid),
        .soft_data         (soft_data),
        .soft_last         (soft_last),
        .soft_carrier      (soft_carrier),
        .soft_field        (soft_field),
        .soft_ready        (soft_ready)
    );

    // SCAN
    // The chains are stitched after synthesis, so the outputs are tied low here.
    assign scan_out = '0;

endmodule
