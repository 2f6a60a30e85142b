# Port 1 retry buffer turned back to R0
/g_port\\\[1\\\]\.u_retry_buffer\..* RM_IHPSG13_1P_512x64_c2_bm_bist / s/) W ;$/) N ;/
