# Protocol models, checked with rumur (Debian package rumur)

MODEL_SRC := model/murphi
MODEL_OUT := build/model
MODEL_THREADS := 3
MODEL_CFLAGS := -std=c11 -O2 -mcx16
MODELS := cache_port bank_alloc

# The pipeline model ends in a state with nothing left to do, so it checks for
# stuttering. The port model checks a liveness property instead.
cache_port_DEADLOCK := stuck
bank_alloc_DEADLOCK := stuttering

MODEL_BINS := $(MODELS:%=$(MODEL_OUT)/%)

.PHONY: model

model: $(MODEL_BINS)
	@status=0; \
	for name in $(MODELS); do \
	  log=$(MODEL_OUT)/$$name.log; \
	  echo "rumur $$name"; \
	  $(MODEL_OUT)/$$name > $$log 2>&1; \
	  result=$$?; \
	  grep -A2 'error trace for the error' $$log; \
	  grep -v -e 'states explored' -e 'liveness constraints' $$log | sed -n '/^Status:/,$$p' | grep -v '^\s*$$'; \
	  if [ $$result -ne 0 ]; then echo "$$name FAILED, trace in $$log"; status=1; fi; \
	done; \
	exit $$status

$(MODEL_BINS): $(MODEL_OUT)/%: $(MODEL_SRC)/%.m
	@command -v rumur > /dev/null || { echo "rumur not found (apt-get install rumur)" >&2; exit 1; }
	@mkdir -p $(MODEL_OUT)
	rumur --threads $(MODEL_THREADS) --colour off --deadlock-detection $($*_DEADLOCK) $< --output $@.c
	$(CC) $(MODEL_CFLAGS) $@.c -lpthread -o $@
