# Accuracy of the estimate, measured with the reference model in the source folder

SNR_ACCURACY_JOBS ?= 4
SNR_ACCURACY_SEED ?= 1
SNR_ACCURACY_TABLES = doc/snr_accuracy.inc doc/snr_equalizer_loss.inc

.PHONY: snr-accuracy

# Pin the worker count and keep NumPy to one thread per worker, so that a rerun
# gives the same tables
snr-accuracy: $(SNR_SOURCE)/applied scripts/snr_accuracy.py
	OMP_NUM_THREADS=1 OPENBLAS_NUM_THREADS=1 MKL_NUM_THREADS=1 \
	  $(PYTHON) scripts/snr_accuracy.py --source $(SNR_SOURCE) --jobs $(SNR_ACCURACY_JOBS) \
	  --seed $(SNR_ACCURACY_SEED) --accuracy doc/snr_accuracy.inc --loss doc/snr_equalizer_loss.inc
