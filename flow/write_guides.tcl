# Doha-VPE global-route guides

read_db $::env(DB)
write_guides $::env(GUIDES)
write_def $::env(DEF)
