# Write a routed database as DEF (tests/route/route_steps.sh)
read_db $::env(ODB)
write_def $::env(DEF)
