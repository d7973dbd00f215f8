# ------------------------------------------------------------------
# trunk_body.tcl: hand-placed trunk of the mock top
# ------------------------------------------------------------------
# run_mock.py puts egeria::begin and the fingerprint of the extracted
# problem ahead of these lines.

# controller clock
egeria::buffer egeria_b0 BUFx12f_ASAP7_75t_R 52.002  8.1   R0
egeria::buffer egeria_b1 BUFx8_ASAP7_75t_R   11.016  8.1   R0
egeria::buffer egeria_b2 BUFx4f_ASAP7_75t_R  96.012  8.1   R0
egeria::buffer egeria_b3 BUFx4f_ASAP7_75t_R  54.0    55.08 R0

egeria::net egeria_n0 u_clkmux/Y  {egeria_b0/A}
egeria::net egeria_n1 egeria_b0/Y {egeria_b1/A egeria_b2/A egeria_b3/A}
egeria::net egeria_n2 egeria_b1/Y {u_gen/clk u_p0/clk}
egeria::net egeria_n3 egeria_b2/Y {u_p1/clk}
egeria::net egeria_n4 egeria_b3/Y {u_p2/clk}

egeria::guide egeria_n0 M6 M5 {52.47 5.27 52.47 8.23}
egeria::guide egeria_n1 M6 M5 {11.1 8.2 96.1 8.2 54.1 8.2 54.1 55.2}
egeria::guide egeria_n2 M6 M5 {11.1 8.2 11.1 25.12 15.26 25.12 11.1 25.12 11.1 73.18 15.26 73.18}
egeria::guide egeria_n3 M6 M5 {96.1 8.2 96.1 25.12 92.85 25.12}
egeria::guide egeria_n4 M6 M5 {54.1 55.2 54.1 83.15 63.32 83.15}

# divided clock
egeria::buffer egeria_b4 BUFx12f_ASAP7_75t_R 48.006  35.1  R0

egeria::net egeria_n5 u_gen/div_o {egeria_b4/A}
egeria::net egeria_n6 egeria_b4/Y {u_p0/clk_div u_p1/clk_div u_p2/clk_div}

egeria::guide egeria_n5 M6 M5 {44.79 35.12 48.1 35.12}
egeria::guide egeria_n6 M6 M5 {15.26 75.18 12.0 75.18 12.0 54.0 58.0 54.0 58.0 81.15 63.32 81.15 58.0 81.15 58.0 12.0 96.0 12.0 96.0 27.12 92.85 27.12}

egeria::commit
