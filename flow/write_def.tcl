# DEF of one saved stage, for pictures, checks and sign-off

set results $::env(RESULTS_DIR)
read_db $results/$::env(STAGE).odb
write_def $results/$::env(STAGE).def
