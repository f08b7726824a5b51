// Levels and node numbering of a comparison tree over LANES leaves
  function automatic int tree_levels(input int count);
    int levels;
    levels = 0;
    while ((1 << levels) < count) begin
      levels++;
    end
    return levels;
  endfunction

  function automatic int level_nodes(input int level);
    return (LANES + (1 << level) - 1) >> level;
  endfunction

  function automatic int level_base(input int level);
    int base;
    base = 0;
    for (int below = 0; below < level; below++) begin
      base += level_nodes(below);
    end
    return base;
  endfunction
