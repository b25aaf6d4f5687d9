source constraints/bolus_chip.sdc
return
