# POWER ACTIVITY
# The power ratio runs the bench on a netlist in poppy, which compiles and runs the placed block
# in seconds. The script appends the file list and the plusargs to this command.
POWER_SIMULATOR = poppy sim --top power_tb --threads 2 --build-threads 2 -f
