# FOUR-STATE RESET CHECK
# poppy starts every register at X and keeps X apart from 0 and 1, and it exits with status 1
# when the testbench calls $error. A run passes only with status 0 and the testbench's pass line,
# so a missing or crashed simulator fails it. The damaged run must end with status 1 and name
# the output given as the third argument.
RESET_CHECK_SEED ?= 1
RESET_CHECK_RUN = poppy sim -f $(1) --top reset_check_tb --seed $(RESET_CHECK_SEED) --threads 1 --build-threads 4 \
    > $(2) 2>&1; status=$$?; \
    { grep -h "RESET CHECK\|error" $(2) | sed -n '1,10p;$$p' | grep . || tail -5 $(2); }
RESET_CHECK = $(RESET_CHECK_RUN); test $$status -eq 0 && grep -q "^RESET CHECK PASS" $(2)
RESET_CHECK_FAULT = $(RESET_CHECK_RUN); test $$status -eq 1 && grep -q "^RESET CHECK ERROR.*: $(3)" $(2)
