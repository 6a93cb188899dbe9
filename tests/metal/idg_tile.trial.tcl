# Trial patch of the metal-only ECO, written by scripts/metal_trial_patch.tcl
# from build/idg_tile/6_final.odb. It changes no function: the output net of
# g_lane\[1\].u_lane.term_im\[7\]$_DFF_P_ (18.0 um from spare_g05_buf_a, 659.8 ps of setup slack at SS) is re-driven
# through the spare buffer.
eco_buffer _00893_ spare_g05_buf_a
