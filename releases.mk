# Earlier releases, rebuilt from their release commits
# Commit 423ea08 builds version 1.0 and its ECO, version 1.1, and signs off
# all four configurations. It is exported into the build folder, where no
# shared folder lies beside it, and its own make signoff runs there, as the
# clean release build did. The figures of its sign-off reports must then
# equal the rows that the release build recorded, kept in runs/signoff_1.1.csv
# since runs/signoff.csv now records the current release.
# CI does not run this: it takes about two hours.

RELEASE_1_1 := 423ea08
RELEASE_1_1_DIR := $(BUILD)/release-1.1
RELEASE_1_1_CONFIGS := $(LANE) $(TOP) $(LANE)_eco $(TOP)_eco

.PHONY: rebuild-1.1

rebuild-1.1:
	rm -rf $(RELEASE_1_1_DIR)
	mkdir -p $(RELEASE_1_1_DIR)/src
	git archive $(RELEASE_1_1) | tar -x -C $(RELEASE_1_1_DIR)/src
	cd $(RELEASE_1_1_DIR)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
		make -k signoff SIGNOFF_FLAGS=--record > ../signoff.log 2>&1; echo "make signoff exit $$?" > ../exit.txt
	grep "^SIGNOFF " $(RELEASE_1_1_DIR)/signoff.log | tee $(RELEASE_1_1_DIR)/verdicts.txt
	$(PYTHON) scripts/compare_record.py --record runs/signoff_1.1.csv --out $(RELEASE_1_1_DIR)/record.txt \
		$(foreach config,$(RELEASE_1_1_CONFIGS),--report $(config)=$(RELEASE_1_1_DIR)/src/build/signoff/$(config)/report.json)

# Commit a4d9bbe is release 2.0. It is rebuilt the same way, and the figures
# of its two sign-off reports must equal the rows of its release build, kept
# in runs/signoff_2.0.csv since runs/signoff.csv records the current release.
# CI does not run this: it takes about an hour.

RELEASE_2_0 := a4d9bbe
RELEASE_2_0_DIR := $(BUILD)/release-2.0
RELEASE_2_0_CONFIGS := $(LANE) $(TOP)

.PHONY: rebuild-2.0

rebuild-2.0:
	rm -rf $(RELEASE_2_0_DIR)
	mkdir -p $(RELEASE_2_0_DIR)/src
	git archive $(RELEASE_2_0) | tar -x -C $(RELEASE_2_0_DIR)/src
	cd $(RELEASE_2_0_DIR)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
		make -k signoff SIGNOFF_FLAGS="--record -j $(THREADS)" > ../signoff.log 2>&1; echo "make signoff exit $$?" > ../exit.txt
	grep "^SIGNOFF " $(RELEASE_2_0_DIR)/signoff.log | tee $(RELEASE_2_0_DIR)/verdicts.txt
	$(PYTHON) scripts/compare_record.py --record runs/signoff_2.0.csv --out $(RELEASE_2_0_DIR)/record.txt \
		$(foreach config,$(RELEASE_2_0_CONFIGS),--report $(config)=$(RELEASE_2_0_DIR)/src/build/signoff/$(config)/report.json)

# Commit 5859abb is release 2.1, the 120 MHz grade. It is rebuilt the same way,
# with the 120 MHz limits of its own signoff folder, and the figures of its two
# sign-off reports must equal the rows of its release build, kept in
# runs/signoff_2.1.csv since runs/signoff.csv records the current release.
# CI does not run this: it takes about an hour.

RELEASE_2_1 := 5859abb
RELEASE_2_1_DIR := $(BUILD)/release-2.1
RELEASE_2_1_CONFIGS := $(LANE) $(TOP)

.PHONY: rebuild-2.1

rebuild-2.1:
	rm -rf $(RELEASE_2_1_DIR)
	mkdir -p $(RELEASE_2_1_DIR)/src
	git archive $(RELEASE_2_1) | tar -x -C $(RELEASE_2_1_DIR)/src
	cd $(RELEASE_2_1_DIR)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
		make -k signoff SIGNOFF_FLAGS="--record -j $(THREADS)" > ../signoff.log 2>&1; echo "make signoff exit $$?" > ../exit.txt
	grep "^SIGNOFF " $(RELEASE_2_1_DIR)/signoff.log | tee $(RELEASE_2_1_DIR)/verdicts.txt
	$(PYTHON) scripts/compare_record.py --record runs/signoff_2.1.csv --out $(RELEASE_2_1_DIR)/record.txt \
		$(foreach config,$(RELEASE_2_1_CONFIGS),--report $(config)=$(RELEASE_2_1_DIR)/src/build/signoff/$(config)/report.json)

# Commit 2593d92 is release 3.0, the 144 MHz grade, whose top reads OPEN on
# its listed power goal. It is rebuilt the same way against its rows, kept
# in runs/signoff_3.0.csv. CI does not run this: it takes about two hours.

RELEASE_3_0 := 2593d92
RELEASE_3_0_DIR := $(BUILD)/release-3.0
RELEASE_3_0_CONFIGS := $(LANE) $(TOP)

.PHONY: rebuild-3.0

rebuild-3.0:
	rm -rf $(RELEASE_3_0_DIR)
	mkdir -p $(RELEASE_3_0_DIR)/src
	git archive $(RELEASE_3_0) | tar -x -C $(RELEASE_3_0_DIR)/src
	cd $(RELEASE_3_0_DIR)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
		make -k signoff SIGNOFF_FLAGS="--record -j $(THREADS)" > ../signoff.log 2>&1; echo "make signoff exit $$?" > ../exit.txt
	grep "^SIGNOFF " $(RELEASE_3_0_DIR)/signoff.log | tee $(RELEASE_3_0_DIR)/verdicts.txt
	$(PYTHON) scripts/compare_record.py --record runs/signoff_3.0.csv --out $(RELEASE_3_0_DIR)/record.txt \
		$(foreach config,$(RELEASE_3_0_CONFIGS),--report $(config)=$(RELEASE_3_0_DIR)/src/build/signoff/$(config)/report.json)

# Commit 3641fdf is release 3.1, the power recovery at 144 MHz. It is rebuilt
# against its rows, kept in runs/signoff_3.1.csv, from a clone rather than an
# export, since its gate-hold check takes the 3.0 RTL from git history. CI
# does not run this: it takes about three hours.

RELEASE_3_1 := 3641fdf
RELEASE_3_1_DIR := $(BUILD)/release-3.1
RELEASE_3_1_CONFIGS := $(LANE) $(TOP)

.PHONY: rebuild-3.1

rebuild-3.1:
	rm -rf $(RELEASE_3_1_DIR)
	mkdir -p $(RELEASE_3_1_DIR)/src
	git clone -q --no-checkout $(CURDIR) $(RELEASE_3_1_DIR)/src
	git -C $(RELEASE_3_1_DIR)/src checkout -q $(RELEASE_3_1)
	cd $(RELEASE_3_1_DIR)/src && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL \
		make -k signoff SIGNOFF_FLAGS="--record -j $(THREADS)" > ../signoff.log 2>&1; echo "make signoff exit $$?" > ../exit.txt
	grep "^SIGNOFF " $(RELEASE_3_1_DIR)/signoff.log | tee $(RELEASE_3_1_DIR)/verdicts.txt
	$(PYTHON) scripts/compare_record.py --record runs/signoff_3.1.csv --out $(RELEASE_3_1_DIR)/record.txt \
		$(foreach config,$(RELEASE_3_1_CONFIGS),--report $(config)=$(RELEASE_3_1_DIR)/src/build/signoff/$(config)/report.json)
