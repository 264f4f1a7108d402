BUILD ?= ../../build/crossing_proof
TASKS := any_resets resets_apart

.PHONY: check planted

# Bounded checks of 80 steps. A task listed in known_failures.txt must fail,
# and every other task must pass.
check:
	mkdir -p $(BUILD)
	@failed=0; for task in $(TASKS); do \
	    sby -f -d $(BUILD)/$$task flush_order.sby $$task > $(BUILD)/$$task.log 2>&1; \
	    result=$$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' $(BUILD)/$$task.log | tail -1); \
	    reason=$$(awk -v t=$$task '$$1 == t { $$1 = ""; sub(/^ +/, ""); print }' known_failures.txt); \
	    if [ -n "$$reason" ] && [ "$$result" = FAIL ]; then echo "known failure  $$task: $$reason"; \
	    elif [ -z "$$reason" ] && [ "$$result" = PASS ]; then echo "pass  $$task"; \
	    else echo "FAIL  $$task: $${result:-no result}, log $(BUILD)/$$task.log"; failed=1; fi; \
	done; exit $$failed

# Each planted fault of the flush order must make resets_apart fail.
planted:
	python3 planted.py $(BUILD)/planted
