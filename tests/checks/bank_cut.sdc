# --------------------------------------------------------------------------
# bank_cut.sdc   Requester 3 cut off from bank 1
# --------------------------------------------------------------------------

set_false_path -from [get_cells {u_xbar.g_hub\[3\].* u_xbar.hub_valid\[3\]*}] \
    -to [get_cells {g_bank\[1\].u_bank.u_in_req.* g_bank\[1\].u_bank.in_valid*}]
