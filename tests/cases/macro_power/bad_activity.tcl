set "::so::activity(u_coef_store.g_mem\[0\].u_sram.u_macro.rclk)" {2.80112e+09 0.5}
set "::so::activity(u_coef_store.g_mem\[0\].u_sram.u_macro.ren_in)" {520364 0.891696}
set "::so::activity(u_coef_store.g_mem\[0\].u_sram.u_macro.wclk)" {2.80112e+09 0.5}
set "::so::activity(u_coef_store.g_mem\[0\].u_sram.u_macro.wen_in)" {1.56109e+06 0.915475}
set "::so::activity(u_coef_store.g_mem\[1\].u_sram.u_macro.rclk)" {2.80112e+09 0.5}
set "::so::activity(u_coef_store.g_mem\[1\].u_sram.u_macro.ren_in)" {520364 0.891696}
set "::so::activity(u_coef_store.g_mem\[1\].u_sram.u_macro.wclk)" {2.80112e+09 0.5}
set "::so::activity(u_coef_store.g_mem\[1\].u_sram.u_macro.wen_in)" {1.56109e+06 0.915475}
set "::so::activity(u_reorder.g_out\[0\].u_sram.u_macro.rclk)" {2.80112e+09}
