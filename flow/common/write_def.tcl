# A saved stage as DEF, for the checks, pictures and the early sign-off
read_db $::env(PPC_ODB)
write_def $::env(PPC_DEF)
