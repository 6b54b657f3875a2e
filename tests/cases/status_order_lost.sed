# ============================================================================
# status_order_lost.sed
# RTL edit that loses the BIST bit order
# ============================================================================

s/assign mbist_done_status = mbist_done_apb & mbist_done_held;/assign mbist_done_status = mbist_done_apb;/
s/assign mbist_fail_status = mbist_fail_apb | mbist_fail_held;/assign mbist_fail_status = mbist_fail_apb;/
