package phonolite_mac_reference;

  localparam int BUILT_CHUNKS = 32;

  localparam int WRITE_ORDER      = 0;
  localparam int WRITE_MESHLET    = 1;
  localparam int WRITE_LANE       = 2;
  localparam int ALLOC_VERTICES   = 3;
  localparam int ALLOC_OPEN       = 4;
  localparam int PRIM_MESHLET     = 5;
  localparam int PRIM_VERTEX      = 6;
  localparam int RELEASE_NOT_LIVE = 7;
  localparam int FETCH_NOT_LIVE   = 8;

  class random_source;
    bit [63:0] state;

    function new(int seed);
      state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
      void'(next());
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 7;
      state ^= state << 17;
      return state[63:32];
    endfunction

    function int range(int low, int high);
      return low + int'(next() % 32'(high - low + 1));
    endfunction

    function bit [1023:0] beat();
      bit [1023:0] data;
      for (int lane = 0; lane < 32; lane++) data[32 * lane +: 32] = next();
      return data;
    endfunction
  endclass

  class meshlet_generation;
    int unique_number;
    int vertices;
    int chunks;
    bit closed;
    int counts[$];
    int fetches[$];
    bit freed[$];

    function new(int unique_number, int vertices, int chunk_size);
      this.unique_number = unique_number;
      this.vertices = vertices;
      chunks = (vertices + chunk_size - 1) / chunk_size;
      closed = 0;
      for (int chunk = 0; chunk < chunks; chunk++) begin
        counts.push_back(0);
        fetches.push_back(0);
        freed.push_back(0);
      end
    endfunction

    function int held_chunks();
      int held = 0;
      foreach (freed[chunk]) begin
        if (!freed[chunk]) held++;
      end
      return held;
    endfunction

    function void settle();
      if (!closed) return;
      foreach (counts[chunk]) begin
        if (counts[chunk] == 0 && fetches[chunk] == 0) freed[chunk] = 1;
      end
    endfunction
  endclass

  class primitive_entry;
    meshlet_generation generation;
    int                vertex[3];
    longint            accept_cycle;
  endclass

  class history_entry;
    longint    cycle;
    bit [31:0] value;
  endclass

  // one object a key, for the same reason
  class component_history;
    history_entry versions[$];
  endclass

  // candidates sit in two flat queues because Verilator mixes up the entries of an unpacked array of
  // queues held in a class
  class fetch_expectation;
    int                id;
    int                attr;
    bit                live;
    int                extra_cycles;
    longint            accept_cycle;
    meshlet_generation generation;
    int                chunk[3];
    int                candidate_component[$];
    bit [31:0]         candidate_value[$];

    function void add_candidate(int component, bit [31:0] value);
      candidate_component.push_back(component);
      candidate_value.push_back(value);
    endfunction

    function int defined_components();
      bit seen[12];
      int count;
      count = 0;
      foreach (seen[component]) seen[component] = 0;
      foreach (candidate_component[position]) begin
        if (!seen[candidate_component[position]]) count++;
        seen[candidate_component[position]] = 1;
      end
      return count;
    endfunction

    function bit agrees_with(bit [383:0] data, output string detail);
      for (int component = 0; component < 12; component++) begin
        bit [31:0] seen;
        int        options;
        bit        found;
        bit [31:0] first;
        seen = data[128 * (component / 4) + 32 * (component % 4) +: 32];
        options = 0;
        found = 0;
        first = 0;
        foreach (candidate_component[position]) begin
          if (candidate_component[position] != component) continue;
          if (options == 0) first = candidate_value[position];
          options++;
          if (candidate_value[position] == seen) found = 1;
        end
        if (options > 0 && !found) begin
          detail = $sformatf("vertex %0d comp %0d is %08h, expected %08h", component / 4, component % 4, seen, first);
          if (options > 1) detail = {detail, $sformatf(" or one of %0d later writes", options - 1)};
          return 0;
        end
      end
      return 1;
    endfunction
  endclass

  class reference_model;
    meshlet_generation current[32];
    meshlet_generation last_closed[32];
    longint            close_cycle[32];
    meshlet_generation generations[$];
    primitive_entry    entries[1024];
    primitive_entry    replaced[1024];
    component_history  history[longint];
    int                live_expected[$];
    bit [8:0]          errors;
    int                generation_count;
    int                num_chunks;
    int                chunk_size;

    int                group_position;
    int                group_meshlet;
    int                group_attr;
    meshlet_generation group_generation;

    function new();
      generation_count = 0;
      configure(BUILT_CHUNKS);
      reset();
    endfunction

    function void configure(int chunks);
      num_chunks = chunks;
      chunk_size = 512 / chunks;
    endfunction

    function int grant_chunks();
      return (32 + chunk_size - 1) / chunk_size;
    endfunction

    function void reset();
      foreach (current[index]) current[index] = null;
      foreach (last_closed[index]) last_closed[index] = null;
      foreach (close_cycle[index]) close_cycle[index] = -1;
      foreach (entries[id]) entries[id] = null;
      foreach (replaced[id]) replaced[id] = null;
      generations.delete();
      history.delete();
      live_expected.delete();
      errors = '0;
      group_position = 0;
      group_meshlet = 0;
      group_attr = 0;
      group_generation = null;
    endfunction

    function longint history_key(meshlet_generation generation, int vertex, int attr, int comp);
      return ((longint'(generation.unique_number) * 32 + vertex) * 8 + attr) * 4 + comp;
    endfunction

    function void flag(int bit_number);
      errors[bit_number] = 1'b1;
    endfunction

    function void clear_errors(bit [31:0] mask);
      errors &= ~mask[8:0];
    endfunction

    function bit is_open(int meshlet);
      return current[meshlet] != null && !current[meshlet].closed;
    endfunction

    function int vertices_of(int meshlet);
      return current[meshlet] == null ? 0 : current[meshlet].vertices;
    endfunction

    // chunks not yet returned, each counted free once its last reference is released and every fetch of it
    // has been answered
    function int free_chunks();
      int held = 0;
      foreach (generations[position]) held += generations[position].held_chunks();
      return num_chunks - held;
    endfunction

    function void drop_freed_generations();
      for (int position = generations.size() - 1; position >= 0; position--) begin
        if (generations[position].held_chunks() == 0) generations.delete(position);
      end
    endfunction

    // a group that starts at the edge of an allocation belongs to it, even to one that is dropped
    function void allocate(int meshlet, int vertices);
      meshlet_generation generation;
      close_cycle[meshlet] = -1;
      if (vertices == 0 || vertices > 32) begin
        flag(ALLOC_VERTICES);
        return;
      end
      if (is_open(meshlet)) begin
        flag(ALLOC_OPEN);
        return;
      end
      generation_count++;
      generation = new(generation_count, vertices, chunk_size);
      current[meshlet] = generation;
      generations.push_back(generation);
    endfunction

    function void write_beat(int meshlet, int attr, int comp, bit [31:0] mask, bit [1023:0] data,
                             longint cycle);
      bit masked_out;
      int component;
      masked_out = 0;
      if (group_position == 0) begin
        group_meshlet = meshlet;
        group_attr = attr;
        group_generation = is_open(meshlet) ? current[meshlet] : null;
        if (group_generation == null && close_cycle[meshlet] == cycle) group_generation = last_closed[meshlet];
        if (group_generation == null) flag(WRITE_MESHLET);
        if (comp != 0) begin
          flag(WRITE_ORDER);
          masked_out = 1;
        end
      end else if (comp != group_position || meshlet != group_meshlet || attr != group_attr) begin
        flag(WRITE_ORDER);
        masked_out = 1;
      end
      component = group_position;
      group_position = (group_position + 1) % 4;
      if (masked_out || group_generation == null) return;

      for (int lane = 0; lane < 32; lane++) begin
        history_entry entry;
        longint       key;
        if (!mask[lane]) continue;
        if (lane >= group_generation.vertices) begin
          flag(WRITE_LANE);
          continue;
        end
        key = history_key(group_generation, lane, group_attr, component);
        if (!history.exists(key)) history[key] = new;
        entry = new;
        entry.cycle = cycle;
        entry.value = data[32 * lane +: 32];
        history[key].versions.push_back(entry);
      end
    endfunction

    function void record_primitive(int id, int meshlet, int vertex_0, int vertex_1, int vertex_2,
                            longint cycle);
      primitive_entry entry;
      meshlet_generation generation;
      int vertex[3];
      vertex = '{vertex_0, vertex_1, vertex_2};
      if (!is_open(meshlet)) begin
        flag(PRIM_MESHLET);
        return;
      end
      generation = current[meshlet];
      foreach (vertex[corner]) begin
        if (vertex[corner] >= generation.vertices) begin
          flag(PRIM_VERTEX);
          return;
        end
      end
      entry = new;
      entry.generation = generation;
      entry.vertex = vertex;
      entry.accept_cycle = cycle;
      foreach (vertex[corner]) generation.counts[vertex[corner] / chunk_size]++;
      replaced[id] = entries[id];
      entries[id] = entry;
      live_expected.push_back(id);
    endfunction

    // a fetch or release accepted at the edge of a primitive with its ID counts as before that primitive
    function primitive_entry entry_at(int id, longint cycle);
      if (entries[id] != null && entries[id].accept_cycle == cycle) return replaced[id];
      return entries[id];
    endfunction

    // a group whose first beat is accepted at the edge of the close still belongs to the closed use
    function void close(int meshlet, longint cycle);
      if (!is_open(meshlet)) begin
        flag(PRIM_MESHLET);
        return;
      end
      last_closed[meshlet] = current[meshlet];
      close_cycle[meshlet] = cycle;
      current[meshlet].closed = 1;
      current[meshlet].settle();
      current[meshlet] = null;
      drop_freed_generations();
    endfunction

    function void release_primitive(int id, longint cycle);
      primitive_entry entry;
      entry = entry_at(id, cycle);
      if (entry == null) begin
        flag(RELEASE_NOT_LIVE);
        return;
      end
      foreach (entry.vertex[corner]) entry.generation.counts[entry.vertex[corner] / chunk_size]--;
      entry.generation.settle();
      if (entry == entries[id]) entries[id] = null;
      else replaced[id] = null;
      drop_freed_generations();
    endfunction

    function bit is_live(int id);
      return entries[id] != null;
    endfunction

    function int collision_cycles(int vertex_0, int vertex_1, int vertex_2);
      int vertex[3];
      int worst;
      vertex = '{vertex_0, vertex_1, vertex_2};
      worst = 0;
      for (int bank = 0; bank < 4; bank++) begin
        int distinct = 0;
        for (int corner = 0; corner < 3; corner++) begin
          bit repeated = 0;
          if (vertex[corner] % 4 != bank) continue;
          for (int earlier = 0; earlier < corner; earlier++) begin
            if (vertex[earlier] == vertex[corner]) repeated = 1;
          end
          if (!repeated) distinct++;
        end
        if (distinct > 0 && distinct - 1 > worst) worst = distinct - 1;
      end
      return worst;
    endfunction

    // writes are ordered only ahead of the primitive, so a fetch may return the value at the primitive's
    // acceptance or any value written after it up to the fetch
    function fetch_expectation fetch(int id, int attr, longint cycle);
      fetch_expectation expectation;
      primitive_entry entry;
      expectation = new;
      expectation.id = id;
      expectation.attr = attr;
      expectation.accept_cycle = cycle;
      entry = entry_at(id, cycle);
      if (entry == null) begin
        flag(FETCH_NOT_LIVE);
        expectation.live = 0;
        expectation.extra_cycles = -1;
        return expectation;
      end
      expectation.live = 1;
      expectation.extra_cycles = collision_cycles(entry.vertex[0], entry.vertex[1], entry.vertex[2]);
      expectation.generation = entry.generation;
      foreach (entry.vertex[corner]) begin
        expectation.chunk[corner] = entry.vertex[corner] / chunk_size;
        entry.generation.fetches[expectation.chunk[corner]]++;
      end
      for (int corner = 0; corner < 3; corner++) begin
        for (int comp = 0; comp < 4; comp++) begin
          longint       key;
          int           base;
          history_entry versions[$];
          key = history_key(entry.generation, entry.vertex[corner], attr, comp);
          if (!history.exists(key)) continue;
          versions = history[key].versions;
          base = -1;
          foreach (versions[position]) begin
            if (versions[position].cycle < entry.accept_cycle) base = position;
          end
          if (base < 0) continue;
          for (int position = base; position < versions.size(); position++) begin
            if (versions[position].cycle > cycle) break;
            expectation.add_candidate(corner * 4 + comp, versions[position].value);
          end
        end
      end
      return expectation;
    endfunction

    function void fetch_answered(fetch_expectation expectation);
      if (!expectation.live) return;
      foreach (expectation.chunk[corner]) expectation.generation.fetches[expectation.chunk[corner]]--;
      expectation.generation.settle();
      drop_freed_generations();
    endfunction

    function bit live_report(int id, output int expected);
      expected = live_expected.size() == 0 ? -1 : live_expected[0];
      if (live_expected.size() == 0 || live_expected[0] != id) return 0;
      void'(live_expected.pop_front());
      return 1;
    endfunction
  endclass

endpackage
