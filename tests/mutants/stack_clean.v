  // Check that no operation reads a stack row before it is written after the reset
  assign lemma_ok = (frame < 4'd2) | (lemma_gold & lemma_mutant);
