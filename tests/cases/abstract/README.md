# Abstract pin check, bad input

`move_pin.py` moves `pred_addr[5]` of release 1.2's abstract (commit 1133ad8) three M4 tracks north along the west edge, onto the free track past `pred_target[31]`. `make check-abstract-bad` runs `scripts/check_abstract.py` on the result and passes only when the check fails with `FAIL pin pred_addr[5]` and with a `FAIL order-west` line that names the pin.
