# ----------------------------------------------------------------------------
# chunk_buffer.sby  Chunk buffer mutants against the original
# ----------------------------------------------------------------------------
[tasks]
write_word_reset         proof
le_fetch_in_line         proof
ls_skipping              proof
write_word_cleared_fault fault
le_fetch_in_line_fault   fault
ls_skipping_fault        fault

[options]
proof: mode prove
proof: depth 1
fault: mode bmc
fault: depth 8
timeout 300

# Yices did not finish the induction step within the timeout, Z3 takes seconds
[engines]
smtbmc z3

[script]
write_word_reset:         read_slang -D HELPERS -D DIFFER_WRITE_WORD    csirx_pkg.sv csirx_slice_pkg.sv csirx_chunk_ram.sv csirx_chunk_buffer.sv fakeregfile_64x64.sv mutant.sv chunk_buffer_miter.sv --top chunk_buffer_miter
le_fetch_in_line:         read_slang -D HELPERS -D DIFFER_FETCH_IN_LINE csirx_pkg.sv csirx_slice_pkg.sv csirx_chunk_ram.sv csirx_chunk_buffer.sv fakeregfile_64x64.sv mutant.sv chunk_buffer_miter.sv --top chunk_buffer_miter
ls_skipping:              read_slang -D HELPERS                         csirx_pkg.sv csirx_slice_pkg.sv csirx_chunk_ram.sv csirx_chunk_buffer.sv fakeregfile_64x64.sv mutant.sv chunk_buffer_miter.sv --top chunk_buffer_miter
write_word_cleared_fault: read_slang                                    csirx_pkg.sv csirx_slice_pkg.sv csirx_chunk_ram.sv csirx_chunk_buffer.sv fakeregfile_64x64.sv mutant.sv chunk_buffer_miter.sv --top chunk_buffer_miter
le_fetch_in_line_fault:   read_slang -D DROP_WORDS_IN_LINE              csirx_pkg.sv csirx_slice_pkg.sv csirx_chunk_ram.sv csirx_chunk_buffer.sv fakeregfile_64x64.sv mutant.sv chunk_buffer_miter.sv --top chunk_buffer_miter
ls_skipping_fault:        read_slang -D DROP_MARKERS_BETWEEN_LINES      csirx_pkg.sv csirx_slice_pkg.sv csirx_chunk_ram.sv csirx_chunk_buffer.sv fakeregfile_64x64.sv mutant.sv chunk_buffer_miter.sv --top chunk_buffer_miter
prep -top chunk_buffer_miter
memory_map

# Paths are taken from the repository root, where make runs sby
[files]
rtl/csirx_pkg.sv
rtl/csirx_slice_pkg.sv
rtl/csirx_chunk_ram.sv
rtl/csirx_chunk_buffer.sv
build/formal/chunk_buffer/src/fakeregfile_64x64.sv
tests/formal/chunk_buffer/chunk_buffer_miter.sv
write_word_reset:         mutant.sv build/formal/chunk_buffer/src/write_word_reset.sv
le_fetch_in_line:         mutant.sv build/formal/chunk_buffer/src/le_fetch_in_line.sv
ls_skipping:              mutant.sv build/formal/chunk_buffer/src/ls_skipping.sv
write_word_cleared_fault: mutant.sv build/formal/chunk_buffer/src/write_word_cleared.sv
le_fetch_in_line_fault:   mutant.sv build/formal/chunk_buffer/src/le_fetch_in_line.sv
ls_skipping_fault:        mutant.sv build/formal/chunk_buffer/src/ls_skipping.sv
