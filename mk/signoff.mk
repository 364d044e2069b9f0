# Sign-off of revision A0 from a clean checkout

SIGNOFF_THREADS ?= 8

.PHONY: signoff
signoff: finish
	@echo "signoff: running every check of the sign-off command"
	signoff run signoff/tsu.toml -j $(SIGNOFF_THREADS)
	@echo "signoff: running the project's own checks"
	$(MAKE) checks check-floorplan check-floorplan-final
	@echo "signoff: trying the B0 edit on the A0 database"
	$(MAKE) b0-trial
