ci:
	scripts/ci.sh
