[[mode]]
name = "func"
sdc = ["constraints/bodhran_mow.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bodhran_mow_shift.sdc"]
