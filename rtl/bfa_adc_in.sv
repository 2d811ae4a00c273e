// ============================================================================
// bfa_adc_in.sv
// ADC capture and per-partition distribution registers
// ============================================================================

module bfa_adc_in (
    input  logic             clk_core,
    input  logic             rst_n,

    input  logic             adc_valid,
    input  logic             adc_start,
    input  logic [47:0]      adc_data,

    output logic             cap_valid,
    output logic             cap_start,
    output logic [47:0]      cap_data,

    input  logic             dist_valid,
    input  logic             dist_first,
    input  logic             dist_first_trace,
    input  logic             dist_last_trace,
    input  logic             dist_run,
    input  logic [10:0]      dist_pos,

    output logic [3:0]       smp_valid,
    output logic [3:0][47:0] smp_data,
    output logic [3:0]       seq_first,
    output logic [3:0]       seq_first_trace,
    output logic [3:0]       seq_last_trace,
    output logic [3:0]       seq_run,
    output logic [3:0][10:0] seq_pos
);

    // ------------------------------------------------------------------------
    // Capture at the pins
    // ------------------------------------------------------------------------

    always_ff @(posedge clk_core or negedge rst_n) begin
        if (!rst_n) begin
            cap_valid <= 1'b0;
            cap_start <= 1'b0;
        end else begin
            cap_valid <= adc_valid;
            cap_start <= adc_start;
        end
    end

    always_ff @(posedge clk_core) begin
        cap_data <= adc_data;
    end

    // ------------------------------------------------------------------------
    // Distribution, one copy per partition
    // ------------------------------------------------------------------------

    // The four copies are placed one above each partition and must not be
    // merged by synthesis.
    for (genvar t = 0; t < 4; t++) begin : g_dist
        always_ff @(posedge clk_core or negedge rst_n) begin
            if (!rst_n) begin
                smp_valid[t]       <= 1'b0;
                seq_first[t]       <= 1'b0;
                seq_first_trace[t] <= 1'b0;
                seq_last_trace[t]  <= 1'b0;
                seq_run[t]         <= 1'b0;
            end else begin
                smp_valid[t]       <= dist_valid;
                seq_first[t]       <= dist_first;
                seq_first_trace[t] <= dist_first_trace;
                seq_last_trace[t]  <= dist_last_trace;
                seq_run[t]         <= dist_run;
            end
        end

        always_ff @(posedge clk_core) begin
            smp_data[t] <= cap_data;
            seq_pos[t]  <= dist_pos;
        end
    end

endmodule
