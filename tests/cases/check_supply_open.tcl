# Take one macro's power pin off its net

set block [ord::get_db_block]
[[$block findInst u_fetch.u_list_lo.u_ram] findITerm VDD] disconnect
