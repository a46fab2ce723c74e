# A flat AIG of the design read before this script, every register starting at 0
hierarchy -top tbu_ingress
proc
flatten
opt_clean
memory -nomap
memory_map
opt -fast -nodffe -nosdff
setundef -undriven -zero
setundef -init -zero
async2sync
dffunmap
techmap
opt -fast -nodffe -nosdff
dffunmap
aigmap
opt_clean
