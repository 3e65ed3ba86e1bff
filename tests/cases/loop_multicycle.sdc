# A deliberate exception on the window request loop, which the loop report must refuse.
set_multicycle_path 2 -setup -to [get_pins u_wbuf.u_bank2.u_macro/ce_in]
