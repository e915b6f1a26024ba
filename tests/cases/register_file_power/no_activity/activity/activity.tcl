set "::so::activity(u_collar0.u_sram.u_macro.rclk)" {2.20022e+09 0.50055}
set "::so::activity(u_collar0.u_sram.u_macro.ren_in)" {7.58555e+07 0.115729}
set "::so::activity(u_collar0.u_sram.u_macro.wclk)" {2.20022e+09 0.50055}
