# Own test of the release run's script and its tally, with every step stubbed; takes seconds

.PHONY: signoff-script-test

signoff-script-test:
	@bash tests/signoff_script/test.sh
