dir_bank_MACROS = fakeram_256x64
dir_bank_BLOCKS =
dir_bank_THREADS = 8
