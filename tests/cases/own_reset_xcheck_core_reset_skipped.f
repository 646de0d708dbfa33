# Testbench that never asserts core_rst_n
# expected miss: lk0_req_ready
+define+XCHECK_SKIP_CORE_RESET
