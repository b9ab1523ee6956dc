// Register requests of tools/flash_update.py through named pipes, served by the including
// module's host_write and host_read tasks
int flash_pipe_requests = 0;

task automatic serve_flash_pipe(input string base, output bit ended);
  int    requests, answers, fields;
  string line, op;
  logic [31:0] address, data;
  real   wait_ns;

  ended = 0;
  requests = $fopen({base, ".req"}, "r");
  if (requests == 0) begin
    $display("ERROR: flash pipe: cannot open %s.req", base);
    return;
  end
  answers = $fopen({base, ".ack"}, "w");
  while ($fgets(line, requests) > 0) begin
    flash_pipe_requests++;
    fields = $sscanf(line, "%s %h %h", op, address, data);
    if (op == "w" && fields == 3) begin
      host_write(address[15:0], data);
    end else if (op == "r" && fields == 2) begin
      host_read(address[15:0], data);
      $fwrite(answers, "%08x\n", data);
      $fflush(answers);
    end else if (op == "p" && fields == 2) begin
      wait_ns = real'(address);
      #(wait_ns);
    end else if (op == "end") begin
      ended = 1;
      break;
    end else begin
      $display("ERROR: flash pipe: bad request '%s'", line);
      break;
    end
  end
  $fclose(answers);
  $fclose(requests);
endtask
