[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# release 1.3: half of release 1.2's 38.38 mW of clock power on the workload at tt_025C_1v80; insertion at the
# latest register is the own clock check's
[[goal]]
figure = "clock_power_mw"
max = 19.2
