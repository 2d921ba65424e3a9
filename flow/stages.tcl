# Pipeline stages

# Stages of the peak path and the generators, by the cycle in which their registers capture,
# counted from the input register of the sample. The combine is taken as part of the generator
# path, because its first stage carries the generator outputs east along the strip. The
# tracker's tag registers are not staged, because the tracker is control logic beside the path.
# Patterns match flat instance names without the flop suffix ($_DFF_P_ and the like).
# Only * is a wildcard, and a name may match one stage only.
set stage_units {u_peak. u_error. u_sched. gen_slice[*].u_gen. u_combine.}

set pipeline_stages {
    {power_products 1 {u_peak.*_c1[*]}}
    {power 2 {u_peak.power_c2[*]}}
    {threshold_seed 3 {u_peak.*_c3[*] u_peak.detect_pipe[3] u_peak.near_pipe[3] u_peak.open_pipe[3]
        u_error.*_c3[*] u_error.*_c3 u_error.stage_gate[3].*}}
    {excess_newton 4 {u_peak.excess_c4[*] u_peak.detect_pipe[4] u_peak.near_pipe[4] u_peak.open_pipe[4]
        u_error.*_c4[*] u_error.stage_gate[4].*}}
    {maximum_factor 5 {u_peak.*_c5[*] u_peak.*_c5 u_peak.detect_pipe[5] u_peak.near_pipe[5] u_peak.open_pipe[5]
        u_error.*_c5[*] u_error.stage_gate[5].*}}
    {peak_refine 6 {u_peak.peak_pipe[6] u_peak.near_pipe[6] u_peak.open_pipe[6]
        u_error.*_c6[*] u_error.stage_gate[6].*}}
    {inverse_root 7 {u_peak.peak_pipe[7] u_peak.near_pipe[7] u_peak.open_pipe[7]
        u_error.*_c7[*] u_error.stage_gate[7].*}}
    {ratio_product 8 {u_peak.peak_pipe[8] u_peak.near_pipe[8] u_peak.open_pipe[8]
        u_error.*_c8[*] u_error.stage_gate[8].*}}
    {ratio 9 {u_peak.peak_pipe[9] u_peak.near_pipe[9] u_peak.open_pipe[9]
        u_error.*_c9[*] u_error.*_c9 u_error.stage_gate[9].*}}
    {scale_product 10 {u_peak.peak_pipe[10] u_peak.near_pipe[10] u_peak.open_pipe[10]
        u_error.*_c10[*] u_error.*_c10 u_error.stage_gate[10].*}}
    {scaled_error 11 {u_peak.peak_pipe[11] u_peak.near_pipe[11] u_peak.open_pipe[11]
        u_error.*_c11[*] u_error.stage_gate[11].*}}
    {weighting 12 {u_peak.peak_pipe[12] u_peak.near_pipe[12] u_peak.open_pipe[12]
        u_error.*_c12[*] u_error.stage_gate[12].*}}
    {schedule 13 {u_sched.*}}
    {tap_address 14 {gen_slice[*].u_gen.tap[*] gen_slice[*].u_gen.active gen_slice[*].u_gen.first
        gen_slice[*].u_gen.read_valid gen_slice[*].u_gen.u_gate.* gen_slice[*].u_gen.u_taps.*}}
    {tap_error 15 {gen_slice[*].u_gen.*_c15[*] gen_slice[*].u_gen.tap_valid}}
    {pulse_product 16 {gen_slice[*].u_gen.*_c16[*] gen_slice[*].u_gen.product_valid}}
    {pulse_output 17 {gen_slice[*].u_gen.out_i[*] gen_slice[*].u_gen.out_q[*] gen_slice[*].u_gen.out_valid}}
    {pair_sum 18 {u_combine.*_c18[*]}}
    {correction 19 {u_combine.*_c19[*]}}
    {output 20 {m_axis_tdata[*] m_axis_tvalid}}
}
