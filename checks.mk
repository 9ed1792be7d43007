# CHECKS AND SIGN-OFF
.PHONY: ci model early check-reset-x signoff-function signoff

ci:
	bash scripts/ci.sh

model:
	bash model/run.sh --variants

# The bad patch drops a reset, so the check must fail on it.
check-reset-x:
	bash scripts/reset_x_check.sh --build build/reset-x
	if bash scripts/reset_x_check.sh --build build/reset-x-bad --patch tests/cases/reset_x_bad.patch; then \
	  echo "check-reset-x: passed a design with a lost reset"; exit 1; \
	fi

early: $(BUILD_DIR)/4_1_global_place.odb
	signoff run signoff/afe.toml --early $(BUILD_DIR)/4_1_global_place.odb -j 4

signoff-function:
	signoff run signoff/afe.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/function

# The whole sign-off: the layout to GDS, the sign-off run and the own checks on the final database.
signoff:
	bash scripts/signoff.sh
