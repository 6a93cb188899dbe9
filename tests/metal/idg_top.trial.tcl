# Trial patch of the metal-only ECO, written by scripts/metal_trial_patch.tcl
# from build/idg_top/6_final.odb. It changes no function: the output net of
# u_post.r_im4\[2\]$_DFF_P_ (29.8 um from spare_g02_buf_a, 656.1 ps of setup slack at SS) is re-driven
# through the spare buffer.
eco_buffer _01658_ spare_g02_buf_a
