# FOUR-STATE GATE CHECK
# poppy starts every register at X, so a root gate whose enable is unknown in reset passes no
# clean edge. A run passes only with status 0 and the testbench's pass line, and a missing or
# crashed simulator or a time-out fails it. The damaged run must end with status 1 ($error) and
# print the message given as the third argument.
GATE_CHECK_SEED ?= 1
GATE_CHECK_RUN = timeout 300 poppy sim -f $(1) --top gate_check_tb --seed $(GATE_CHECK_SEED) --threads 1 \
    --build-threads 4 > $(2) 2>&1; status=$$?; \
    { grep -h "GATE CHECK\|error" $(2) | sed -n '1,8p;$$p' | grep . || tail -5 $(2); }
GATE_CHECK = $(GATE_CHECK_RUN); test $$status -eq 0 && grep -q "^GATE CHECK PASS" $(2)
GATE_CHECK_FAULT = $(GATE_CHECK_RUN); test $$status -eq 1 && grep -q "^GATE CHECK ERROR.*: $(3)" $(2)
