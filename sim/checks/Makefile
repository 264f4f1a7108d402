PLANT := python3 plant.py
PLANTS := $(shell python3 plant.py --list)

.PHONY: plants $(addprefix plant-,$(PLANTS))

# Every planted fault must be caught by its check, apart from the listed
# known misses.
plants:
	$(PLANT) --expect-caught

# One planted run. It fails when the check catches the fault, as the unit
# run on that copy does.
$(addprefix plant-,$(PLANTS)): plant-%:
	$(PLANT) $*
