read_json build/synth/uws_top.json
hierarchy -top uws_top

# the pll model leaves out settings that act only in the device, so each is
# dropped where it holds the device default, and any other value stops the
# simulation build
setparam -unset CLKOP_TRIM_POL t:EHXPLLL r:CLKOP_TRIM_POL=RISING %i
setparam -unset CLKOS_TRIM_POL t:EHXPLLL r:CLKOS_TRIM_POL=RISING %i
setparam -unset CLKOP_TRIM_DELAY t:EHXPLLL r:CLKOP_TRIM_DELAY=0 %i
setparam -unset CLKOS_TRIM_DELAY t:EHXPLLL r:CLKOS_TRIM_DELAY=0 %i
setparam -unset PLL_LOCK_MODE t:EHXPLLL r:PLL_LOCK_MODE=0 %i
setparam -unset PLL_LOCK_DELAY t:EHXPLLL r:PLL_LOCK_DELAY=200 %i
setparam -unset REFIN_RESET t:EHXPLLL r:REFIN_RESET=DISABLED %i
setparam -unset SYNC_ENABLE t:EHXPLLL r:SYNC_ENABLE=DISABLED %i
setparam -unset INT_LOCK_STICKY t:EHXPLLL r:INT_LOCK_STICKY=ENABLED %i

# single-bit nets keep Verilator from seeing false loops through vectors
splitnets
write_verilog -noattr build/smoke/uws_top.v
