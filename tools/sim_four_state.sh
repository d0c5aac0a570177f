#!/bin/sh
# Four-state simulation run

# Take the file list, the top module and the seed
file_list="$1"
top="$2"
seed="$3"

# Run on one simulation thread and at most four build threads
exec poppy sim -f "$file_list" --top "$top" --seed "$seed" --threads 1 --build-threads 4
