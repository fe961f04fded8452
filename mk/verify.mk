.PHONY: xcheck

# four-state icarus run of the rtl with the kit's cell, pad and sram models
xcheck:
	python3 tests/xcheck/xcheck.py --out build/xcheck
